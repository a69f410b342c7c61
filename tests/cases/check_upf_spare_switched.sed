# Move the supply pin of the top's first spare inverter from the always-on
# VDD onto the switched rail VDD_SW
s/ ( spare_g00_inv0 VDD )//
s/^\(    - VDD_SW ( PIN VDD_SW )\)/\1 ( spare_g00_inv0 VDD )/
