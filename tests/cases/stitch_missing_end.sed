# Drop the *END of the top's first net, so that it runs into the next
0,/^\*END$/{//d}
