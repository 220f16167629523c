source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# clock nets are routed on M5, whose resistance is far below the platform's blended estimate
set_wire_rc -clock -layer M5
