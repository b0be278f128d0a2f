# Clock wires are estimated on M5, where the tree is routed, rather than at the platform's default.
set_wire_rc -clock -layer M5
