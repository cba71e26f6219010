# four-state reset check on the rtl and on the layout netlist

FOUR_STATE_CMD ?= tools/four_state.sh
CELL_MODELS_CMD ?= tools/cell_models.sh
FOUR_STATE_BUILD := $(BUILD)/four_state
FOUR_STATE_TB := scripts/four_state/four_state_tb.sv
FOUR_STATE_NETLIST := $(BUILD)/flow/final.v
FOUR_STATE_RTL_FILES = grep -v '^\s*\(\#\|//\|$$\)' rtl/files.f

.PHONY: four-state four-state-netlist four-state-bad

four-state:
	@mkdir -p $(FOUR_STATE_BUILD)/rtl
	@{ $(FOUR_STATE_RTL_FILES); ls $(MACRO_MODEL_DIR)/*.sv tb/cells/*.v; echo $(FOUR_STATE_TB); } > $(FOUR_STATE_BUILD)/rtl/files.f
	$(FOUR_STATE_CMD) rtl $(FOUR_STATE_BUILD)/rtl/files.f $(FOUR_STATE_BUILD)/rtl/sim.log

# fill, decap and tap cells have no function and get no model, so they leave the copy
four-state-netlist:
	@test -f $(FOUR_STATE_NETLIST) || { echo "FAIL four-state-netlist: $(FOUR_STATE_NETLIST) is missing"; exit 1; }
	@mkdir -p $(FOUR_STATE_BUILD)/netlist
	$(CELL_MODELS_CMD) $(FOUR_STATE_BUILD)/netlist/cells.v
	grep -Ev '^\s*(DECAP|FILLER|TAPCELL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ .*\(\);$$' $(FOUR_STATE_NETLIST) > $(FOUR_STATE_BUILD)/netlist/tsu.v
	@{ echo $(FOUR_STATE_BUILD)/netlist/tsu.v; echo $(FOUR_STATE_BUILD)/netlist/cells.v; echo tb/cells/ICGx1_ASAP7_75t_R.v; \
	  ls $(MACRO_MODEL_DIR)/*.sv; echo $(FOUR_STATE_TB); } > $(FOUR_STATE_BUILD)/netlist/files.f
	$(FOUR_STATE_CMD) netlist $(FOUR_STATE_BUILD)/netlist/files.f $(FOUR_STATE_BUILD)/netlist/sim.log

# copies of the rtl in which one clock gate leaves out the reset must be refused
four-state-bad:
	@status=0; \
	for gate in word counter; do \
	  dir=$(FOUR_STATE_BUILD)/bad_$$gate; \
	  rm -rf $$dir; \
	  mkdir -p $$dir/rtl; \
	  cp rtl/*.sv $$dir/rtl/; \
	  case $$gate in \
	    word) sed -i 's/(load | rst)/(load)/' $$dir/rtl/tsu_config.sv ;; \
	    counter) sed -i 's/(pulses\[c\] | clear | rst)/(pulses[c] | clear)/' $$dir/rtl/tsu_config.sv ;; \
	  esac; \
	  if cmp -s rtl/tsu_config.sv $$dir/rtl/tsu_config.sv; then \
	    echo "FAIL $$gate gate: the copy is unchanged"; status=1; continue; \
	  fi; \
	  { $(FOUR_STATE_RTL_FILES) | sed "s|^rtl/|$$dir/rtl/|"; ls $(MACRO_MODEL_DIR)/*.sv tb/cells/*.v; echo $(FOUR_STATE_TB); } > $$dir/files.f; \
	  if $(FOUR_STATE_CMD) rtl $$dir/files.f $$dir/sim.log > $$dir/result.txt; then \
	    echo "FAIL $$gate gate without reset was accepted"; status=1; \
	  else \
	    echo "PASS $$gate gate without reset refused: $$(grep -m1 '^FAIL ' $$dir/result.txt)"; \
	  fi; \
	done; \
	exit $$status
