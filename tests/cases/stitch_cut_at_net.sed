# Drop the last net of the top's test SPEF, as if the file were cut short between two nets
/^\*D_NET \*16 /,$d
