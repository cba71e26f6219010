# sample layouts of cells that the flow keeps out, beside a control sample of plain buffers

HOLD_CELLS := $(foreach vt,R L,$(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_$(vt)))
CONTROL_CELLS := BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
CELL_SAMPLE := $(CURDIR)/$(BUILD)/cell_sample
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# one sample: its name, the paths through each cell, its cells and those of them that the flow may use;
# the kit's deck asks for eight threads, so its run-time copy is given THREADS
define cell_sample
	@mkdir -p $(CELL_SAMPLE)/$(1)
	python3 scripts/cell_sample.py netlist --cells $(3) --paths $(2) --out $(CELL_SAMPLE)/$(1)/sample.v
	FLOW_BUILD=$(CELL_SAMPLE)/$(1) SAMPLE_NETLIST=$(CELL_SAMPLE)/$(1)/sample.v SAMPLE_CELLS="$(3)" SAMPLE_ALLOWED="$(4)" \
	  $(PNR_CMD) flow/cell_sample.tcl > $(CELL_SAMPLE)/$(1)/flow.log 2>&1 || (tail -30 $(CELL_SAMPLE)/$(1)/flow.log; exit 1)
	GDS_DB=$(CELL_SAMPLE)/$(1)/route.odb GDS_OUT=$(CELL_SAMPLE)/$(1)/route.gds \
	  $(GDS_CMD) > $(CELL_SAMPLE)/$(1)/gds.log 2>&1 || (tail -20 $(CELL_SAMPLE)/$(1)/gds.log; exit 1)
	sed 's/^threads(.*)/threads($(THREADS))/' $(PLATFORM_DIR)/drc/asap7.lydrc > $(CELL_SAMPLE)/$(1)/asap7.lydrc
	klayout -b -rd in_gds=$(CELL_SAMPLE)/$(1)/route.gds -rd report_file=$(CELL_SAMPLE)/$(1)/drc.lyrdb -r $(CELL_SAMPLE)/$(1)/asap7.lydrc \
	  > $(CELL_SAMPLE)/$(1)/drc.log 2>&1 || (tail -20 $(CELL_SAMPLE)/$(1)/drc.log; exit 1)
endef

CELL_SAMPLE_JUDGE = python3 scripts/cell_sample.py judge --sample $(CELL_SAMPLE)/sample --control $(CELL_SAMPLE)/control \
  --cells $(HOLD_CELLS) --lef $(CELL_LEFS)
