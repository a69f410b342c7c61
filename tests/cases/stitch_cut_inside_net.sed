# Cut a SPEF short inside its first net, after the caps
/^\*RES/,$d
