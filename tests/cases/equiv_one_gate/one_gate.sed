# The netlist's first AND2x2_ASAP7_75t_R becomes an OR2x2_ASAP7_75t_R on the same pins
0,/^ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
