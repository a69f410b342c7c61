# Cut scan_mode off from the logic that holds the clamps open and the rail up
s/(scan_mode)/(1'b0)/g
