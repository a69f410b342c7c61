# Drop the switched rail's supply pin from the cluster's abstract
/^  PIN VDD_SW$/,/^  END VDD_SW$/d
