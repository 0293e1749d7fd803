# Deliberate fault: the high group bit of the lowest missing port, inverted
s/^ NOR2x2_ASAP7_75t_SL eco2_lowest_3 / OR2x2_ASAP7_75t_SL eco2_lowest_3 /
