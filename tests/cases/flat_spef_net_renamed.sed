# Block SPEF whose first mapped net has a name that the netlist does not have
/^\*NAME_MAP$/{n;s/^\(\*[0-9][0-9]* .*\)$/\1_renamed/}
