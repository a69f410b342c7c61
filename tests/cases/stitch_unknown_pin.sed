# Connect the top's control net to din[7], a port that the engine lacks
s/\*3:din\[1\]/*3:din[7]/g
