# clock wires are routed on m5 in the channels, not at the platform's average resistance
set_wire_rc -clock -layer M5
