# Block SPEF whose first net has a name that the netlist does not have
/^\*NAME_MAP$/,/^$/s/^\(\*1 .*\)$/\1_renamed/
