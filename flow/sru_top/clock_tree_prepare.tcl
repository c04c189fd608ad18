# clock wires
# Clock wires are estimated as M5, near the layers that they are routed on;
# the platform's default has nearly three times its resistance.
set_wire_rc -clock -layer M5
