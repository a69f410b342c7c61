# Misspell one engine among the switched domain's elements of the UPF
/^ *-elements {u_engine_0 /s/ u_engine_5 / u_engin_5 /
