# ==============================================================================
# handoff.mk : hand-off views of txseg for chip integration
# ==============================================================================

HANDOFF       = $(BUILD)/handoff
HANDOFF_FINAL = $(BUILD)/final/8_final.odb
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/,txseg.gds txseg.lef txseg.v txseg_physical.v txseg.spef \
                  txseg_SS.lib txseg_FF.lib txseg_func.sdc txseg_shift.sdc)
export HANDOFF

.PHONY: handoff handoff-check

# The views come from the final stage's files as they stand, so a build
# folder that holds only final/ serves too
handoff: $(HANDOFF_VIEWS)
	scripts/handoff_check.sh $(HANDOFF) | tee $(HANDOFF)/check.txt

# The read-back alone, on the views as they stand
handoff-check:
	mkdir -p $(HANDOFF)
	scripts/handoff_check.sh $(HANDOFF) | tee $(HANDOFF)/check.txt

# ------------------------------------------------------------------------------
# Layout and parasitics
# ------------------------------------------------------------------------------

# The GDS is streamed right after the database in the final stage and already
# holds the kit's cells. The kit has one set of extraction rules, so the one
# SPEF serves every corner.
$(HANDOFF)/txseg.gds: $(HANDOFF_FINAL)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final/8_final.gds $@

$(HANDOFF)/txseg.spef: $(HANDOFF_FINAL) $(BUILD)/final/8_final.spef
	mkdir -p $(HANDOFF)
	cp $(BUILD)/final/8_final.spef $@

# ------------------------------------------------------------------------------
# Abstract, netlists, models and constraints
# ------------------------------------------------------------------------------

$(HANDOFF)/txseg.lef $(HANDOFF)/txseg.v $(HANDOFF)/txseg_physical.v &: $(HANDOFF_FINAL) flow/handoff.tcl
	mkdir -p $(HANDOFF)
	$(call run_stage,handoff,$(OPENROAD) flow/handoff.tcl)

$(HANDOFF)/txseg_%.lib: $(HANDOFF_FINAL) $(BUILD)/final/8_final.spef flow/handoff_model.tcl constraints/*.sdc
	mkdir -p $(HANDOFF)
	$(call run_stage,handoff_$*,env HANDOFF_CORNER=$* $(OPENROAD) flow/handoff_model.tcl)

$(HANDOFF)/txseg_%.sdc: $(HANDOFF_FINAL) $(BUILD)/final/8_final.spef flow/handoff_sdc.tcl constraints/*.sdc
	mkdir -p $(HANDOFF)
	$(call run_stage,handoff_$*,env HANDOFF_MODE=$* $(OPENROAD) flow/handoff_sdc.tcl)
