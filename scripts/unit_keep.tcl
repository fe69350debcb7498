# Every module instantiated directly in the top level keeps its boundary through the
# flattening in synth.tcl, so each unit can be counted on its own.
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/c:* %M
