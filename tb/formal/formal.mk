# ==============================================================================
# formal.mk : equivalence proof of the readout against the top's surviving
# mutant, with a bad input that must fail, on the frozen and the ECO RTL
# ==============================================================================

.PHONY: prove-readout prove-readout-frozen prove-readout-eco

FORMAL_DIR     := build/formal
FORMAL_SBY     := tb/formal/readout_equiv.sby
FORMAL_SCRIPTS := tb/formal/readout_equiv.sv $(FORMAL_SBY) tb/formal/make_variant.py tb/formal/formal.mk

prove-readout: prove-readout-frozen prove-readout-eco

prove-readout-frozen: $(FORMAL_SCRIPTS)
	$(call prove_readout,frozen,rtl)

prove-readout-eco: eco-src $(FORMAL_SCRIPTS)
	$(call prove_readout,eco,$(ECO_SRC)/rtl)

# prove_readout NAME RTL_DIR: the survivor must be proved by induction and its
# change reached; the room fault must fail on the outputs, else the proof
# proves nothing. The task file is copied with its sources taken from RTL_DIR.
define prove_readout
	rm -rf $(FORMAL_DIR)/$(1)
	mkdir -p $(FORMAL_DIR)/$(1)
	python3 tb/formal/make_variant.py survivor $(2) $(FORMAL_DIR)/$(1)/survivor.sv
	python3 tb/formal/make_variant.py room_fault $(2) $(FORMAL_DIR)/$(1)/room_fault.sv
	sed -e 's#^rtl/#$(2)/#' -e 's#build/formal/#$(FORMAL_DIR)/$(1)/#' $(FORMAL_SBY) > $(FORMAL_DIR)/$(1)/readout_equiv.sby
	grep -c '^$(2)/ope_' $(FORMAL_DIR)/$(1)/readout_equiv.sby | grep -qx 2 || \
	    { echo "prove-readout: the task file does not name the sources in $(2)"; exit 1; }
	sby -f -d $(FORMAL_DIR)/$(1)/survivor $(FORMAL_DIR)/$(1)/readout_equiv.sby survivor > $(FORMAL_DIR)/$(1)/survivor.log 2>&1 || \
	    { tail -20 $(FORMAL_DIR)/$(1)/survivor.log; echo "prove-readout $(1): the survivor is not proved equivalent"; exit 1; }
	grep -q "successful proof by k-induction" $(FORMAL_DIR)/$(1)/survivor.log || \
	    { echo "prove-readout $(1): no k-induction proof line in $(FORMAL_DIR)/$(1)/survivor.log"; exit 1; }
	sby -f -d $(FORMAL_DIR)/$(1)/reach $(FORMAL_DIR)/$(1)/readout_equiv.sby reach > $(FORMAL_DIR)/$(1)/reach.log 2>&1 || \
	    { tail -20 $(FORMAL_DIR)/$(1)/reach.log; echo "prove-readout $(1): the survivor's change is not reached"; exit 1; }
	@if sby -f -d $(FORMAL_DIR)/$(1)/room_fault $(FORMAL_DIR)/$(1)/readout_equiv.sby room_fault > $(FORMAL_DIR)/$(1)/room_fault.log 2>&1; then \
	    echo "prove-readout $(1): the room fault passed the proof"; exit 1; \
	fi
	@grep -q "failed assertion readout_equiv.outputs_agree" $(FORMAL_DIR)/$(1)/room_fault.log || \
	    { tail -20 $(FORMAL_DIR)/$(1)/room_fault.log; echo "prove-readout $(1): the room fault failed for another reason"; exit 1; }
	@echo "prove-readout $(1): survivor proved by k-induction, its change reached, room fault caught on the outputs"
endef
