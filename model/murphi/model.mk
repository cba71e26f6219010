murphi_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

MURPHI_BUILD ?= /var/cache/tsu-build/murphi
MURPHI_THREADS ?= 4
MURPHI_TIMEOUT ?= 300
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_CFLAGS ?= -O2 -mcx16

murphi_models := slot_protocol scoreboard_pipeline

# model, constant set true, expected error (dots stand for spaces)
murphi_variants := \
  slot_protocol:MARKED_TRIANGLE:block.moves.while.work.remains \
  slot_protocol:SINGLE_CLASS_BIT:classified.with.side.bits.of.another.write \
  slot_protocol:RASTER_WAITS_FOR_CONFIG:block.moves.while.work.remains \
  scoreboard_pipeline:MARKED_TRIANGLE:no.progress.for.PROGRESS_LIMIT.cycles \
  scoreboard_pipeline:SINGLE_CLASS_BIT:classified.with.side.bits.of.another.write \
  scoreboard_pipeline:NO_ALMOST_FULL:warp-request.FIFO.overflow \
  scoreboard_pipeline:NO_COMPLETION_MERGE:pending.entry.has.its.warp.in.flight

murphi_rumur = $(RUMUR) --quiet --threads $(MURPHI_THREADS) --deadlock-detection stuck

# each verifier takes all four threads, so the runs are chained to keep make -j from overlapping them
define murphi_pass
model-$(1): | $(2)
	mkdir -p $(MURPHI_BUILD)
	$(murphi_rumur) --output $(MURPHI_BUILD)/$(1).c $(murphi_dir)/$(1).m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || { grep -v 'states explored' $(MURPHI_BUILD)/$(1).log | tail -60; echo "model $(1) failed or ran past $(MURPHI_TIMEOUT) s"; exit 1; }
	grep -q 'No error found' $(MURPHI_BUILD)/$(1).log
	grep -E 'cover|states,' $(MURPHI_BUILD)/$(1).log
endef

define murphi_fail
model-$(1)-$(2): | $(4)
	mkdir -p $(MURPHI_BUILD)
	sed 's/^  $(2): false;/  $(2): true;/' $(murphi_dir)/$(1).m > $(MURPHI_BUILD)/$(1)-$(2).m
	grep -q '^  $(2): true;' $(MURPHI_BUILD)/$(1)-$(2).m
	$(murphi_rumur) --output $(MURPHI_BUILD)/$(1)-$(2).c $(MURPHI_BUILD)/$(1)-$(2).m
	$(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(1)-$(2) $(MURPHI_BUILD)/$(1)-$(2).c -lpthread
	timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$(1)-$(2) > $(MURPHI_BUILD)/$(1)-$(2).log 2>&1; test $$$$? -eq 1 || { echo "variant $(1) $(2) did not fail"; exit 1; }
	grep -Eq '$(3)' $(MURPHI_BUILD)/$(1)-$(2).log || { echo "variant $(1) $(2) failed for another reason"; exit 1; }
	grep -E 'failed|^Rule|^Startstate' $(MURPHI_BUILD)/$(1)-$(2).log
endef

murphi_previous :=
$(foreach m,$(murphi_models),$(eval $(call murphi_pass,$(m),$(murphi_previous)))$(eval murphi_previous := model-$(m)))
$(foreach v,$(murphi_variants),$(eval murphi_words := $(subst :, ,$(v)))$(eval $(call murphi_fail,$(word 1,$(murphi_words)),$(word 2,$(murphi_words)),$(word 3,$(murphi_words)),$(murphi_previous)))$(eval murphi_previous := model-$(word 1,$(murphi_words))-$(word 2,$(murphi_words))))

murphi_targets := $(addprefix model-,$(murphi_models)) \
  $(foreach v,$(murphi_variants),model-$(word 1,$(subst :, ,$(v)))-$(word 2,$(subst :, ,$(v))))

.PHONY: model $(murphi_targets)
model: $(murphi_targets)
