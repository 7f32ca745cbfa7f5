# Clock nets are routed on M4 and above; the platform's clock estimate (51 mohm/um) is
# far above M5's 19, which lengthens the tree and its insertion delay.
set_wire_rc -clock -layer M5
