source $::env(PLATFORM_DIR)/setRC.tcl

# clock nets are routed on M5, far below the platform's estimate
set_wire_rc -clock -layer M5
