# Unit tests of the front end. Run from this folder: make (or make lint, graph, ingest, memories, icarus).

ROOT  := $(abspath ../../..)
RTL   := $(ROOT)/rtl
MODEL := $(ROOT)/models
HERE  := $(ROOT)/tests/unit/front
BUILD := $(ROOT)/build/rtl_front

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I$(RTL)
SEEDS     := 1 2 3

GRAPH_RTL  := $(RTL)/tjb_graph.v $(RTL)/tjb_dist_lane.v $(RTL)/tjb_clock_gate.v \
              $(RTL)/tjb_trk_buf.v $(RTL)/tjb_nl_ram.v \
              $(MODEL)/fakeregfile_128x64.v $(MODEL)/fakeram_32x46.v
INGEST_RTL := $(RTL)/tjb_ingest.v $(RTL)/tjb_frame.v $(RTL)/tjb_sync.v
MEMORY_RTL := $(RTL)/tjb_trk_buf.v $(RTL)/tjb_nl_ram.v \
              $(MODEL)/fakeregfile_128x64.v $(MODEL)/fakeregfile_64x64.v $(MODEL)/fakeram_32x46.v

.PHONY: all lint graph ingest memories icarus

all: lint graph ingest memories icarus

# LINT
# The shared schedule header defines every window cycle, and each unit uses only some of them.
lint:
	for unit in tjb_ingest tjb_frame tjb_graph tjb_dist_lane tjb_trk_buf tjb_nl_ram; do \
	    verilator --lint-only -Wall -Wno-UNUSEDPARAM -I$(RTL) -y $(RTL) -y $(MODEL) \
	        $(RTL)/$$unit.v $(HERE)/icg_model.v --top-module $$unit || exit 1; \
	done
	for model in fakeregfile_128x64 fakeregfile_64x64 fakeram_32x46; do \
	    verilator --lint-only -Wall $(MODEL)/$$model.v || exit 1; \
	done

# GRAPH BUILDER
# The second build clocks every lane register in every cycle and flags a change while the
# lane enable is low.
$(BUILD)/graph/tb_graph: $(HERE)/tb_graph.sv $(GRAPH_RTL) $(HERE)/icg_model.v
	$(VERILATOR) --top-module tb_graph --Mdir $(BUILD)/graph -o tb_graph $^

$(BUILD)/graph_ungated/tb_graph: $(HERE)/tb_graph.sv $(GRAPH_RTL) $(HERE)/icg_passthrough.v
	$(VERILATOR) -DUNGATED --top-module tb_graph --Mdir $(BUILD)/graph_ungated -o tb_graph $^

graph: $(BUILD)/graph/tb_graph $(BUILD)/graph_ungated/tb_graph
	for seed in $(SEEDS); do \
	    $(BUILD)/graph/tb_graph +seed=$$seed > $(BUILD)/graph_$$seed.log; \
	    tail -n 4 $(BUILD)/graph_$$seed.log; \
	    grep -q "^TEST PASS" $(BUILD)/graph_$$seed.log || exit 1; \
	    $(BUILD)/graph_ungated/tb_graph +seed=$$seed > $(BUILD)/graph_ungated_$$seed.log; \
	    grep -q "^TEST PASS" $(BUILD)/graph_ungated_$$seed.log || exit 1; \
	done

# INGEST AND FRAME
$(BUILD)/ingest/tb_ingest: $(HERE)/tb_ingest.sv $(INGEST_RTL)
	$(VERILATOR) --top-module tb_ingest --Mdir $(BUILD)/ingest -o tb_ingest $^

ingest: $(BUILD)/ingest/tb_ingest
	for seed in $(SEEDS); do \
	    $(BUILD)/ingest/tb_ingest +seed=$$seed > $(BUILD)/ingest_$$seed.log; \
	    tail -n 4 $(BUILD)/ingest_$$seed.log; \
	    grep -q "^TEST PASS" $(BUILD)/ingest_$$seed.log || exit 1; \
	done

# MEMORY MODELS AND WRAPPERS
$(BUILD)/memories/tb_memories: $(HERE)/tb_memories.sv $(MEMORY_RTL)
	$(VERILATOR) --top-module tb_memories --Mdir $(BUILD)/memories -o tb_memories $^

memories: $(BUILD)/memories/tb_memories
	for seed in $(SEEDS); do \
	    $(BUILD)/memories/tb_memories +seed=$$seed > $(BUILD)/memories_$$seed.log; \
	    tail -n 2 $(BUILD)/memories_$$seed.log; \
	    grep -q "^TEST PASS" $(BUILD)/memories_$$seed.log || exit 1; \
	done

# FOUR-STATE RUNS
# Icarus keeps X, so an unknown bit on a checked output fails these runs.
icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -I$(RTL) -o $(BUILD)/graph.vvp $(HERE)/tb_graph.sv $(GRAPH_RTL) $(HERE)/icg_model.v
	vvp -n $(BUILD)/graph.vvp +seed=1 > $(BUILD)/graph_icarus.log
	tail -n 4 $(BUILD)/graph_icarus.log
	grep -q "^TEST PASS" $(BUILD)/graph_icarus.log
	iverilog -g2012 -I$(RTL) -o $(BUILD)/ingest.vvp $(HERE)/tb_ingest.sv $(INGEST_RTL)
	vvp -n $(BUILD)/ingest.vvp +seed=1 > $(BUILD)/ingest_icarus.log
	tail -n 4 $(BUILD)/ingest_icarus.log
	grep -q "^TEST PASS" $(BUILD)/ingest_icarus.log
	iverilog -g2012 -I$(RTL) -o $(BUILD)/memories.vvp $(HERE)/tb_memories.sv $(MEMORY_RTL)
	vvp -n $(BUILD)/memories.vvp +seed=1 > $(BUILD)/memories_icarus.log
	tail -n 2 $(BUILD)/memories_icarus.log
	grep -q "^TEST PASS" $(BUILD)/memories_icarus.log
