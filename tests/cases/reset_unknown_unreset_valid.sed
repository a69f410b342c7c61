# Drop the reset of the east skid register's valid bits (rtl/top/gorai_result_output.sv)
/^ *skid_valid <= '0;$/d
