source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets run on M5, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5
