source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires as if on the lowest layers (51 ohm/um). The tree runs on M4 to M6, and M5
# (19 ohm/um) is the closer estimate of its insertion delay.
set_wire_rc -clock -layer M5
