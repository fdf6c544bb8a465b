source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires as if on the lowest layers (51 ohm/um). The trunk and the branches to the
# partitions run on M5 and above, and M5 (19 ohm/um) is the closer estimate of their delay.
set_wire_rc -clock -layer M5
