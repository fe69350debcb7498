# Test bench of the ECO 1 route stage: the flow's own small design (gcd) on asap7,
# packed tighter than the flow's example so that new cells land among dense wires
export PLATFORM               = asap7
export DESIGN_NAME            = gcd
export DESIGN_NICKNAME        = gcd
export VERILOG_FILES          = $(sort $(wildcard $(DESIGN_HOME)/src/$(DESIGN_NAME)/*.v))
export SDC_FILE               = $(DESIGN_HOME)/$(PLATFORM)/$(DESIGN_NAME)/constraint.sdc
export CORE_UTILIZATION       = 70
export CORE_ASPECT_RATIO      = 1
export CORE_MARGIN            = 0.5
export PLACE_DENSITY          = 0.75
export SKIP_LAST_GASP        ?= 1
