# ==============================================================================
# formal.mk : readout equivalence proof on the metal-only ECO RTL
# ==============================================================================

.PHONY: prove-readout-metal

# tb/formal/formal.mk belongs to the locked testbench, so this target stays
# outside it and calls its recipe on the metal copy.
prove-readout-metal: eco-metal-src $(FORMAL_SCRIPTS)
	$(call prove_readout,metal,$(ECO_METAL_SRC)/rtl)
