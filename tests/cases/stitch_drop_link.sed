# Drop the merged net link from a stitched SPEF of the test cluster
/^\*D_NET \*7 /,/^\*END$/d
