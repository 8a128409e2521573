# ----------------------------------------------------------------------------
# masks.mk: masks that the metal-only ECO changes
# ----------------------------------------------------------------------------

# The supply layers above the signal routing stay as the spare base left
# them, so their masks are reused
HELD_LAYERS := M8,V8,M9

.PHONY: check-masks check-cases-masks

check-masks:
	@mkdir -p $(CHECKS_OUT)
	@failed=0; \
	for top in $(METAL_TOPS); do \
	  echo "masks: $$top against $${top%_metal}_spare"; \
	  python3 checks/mask_layers.py $(BUILD)/$${top%_metal}_spare/finish.def \
	    $(BUILD)/$$top/finish.def $(TECH_LEF) $(HELD_LAYERS) \
	    > $(CHECKS_OUT)/masks_$$top.log 2>&1 || failed=1; \
	  cat $(CHECKS_OUT)/masks_$$top.log; \
	done; \
	exit $$failed

# A stripe of M8 and a via to M9 that moved must fail
check-cases-masks:
	$(call expect_miss,masks, \
	  python3 checks/mask_layers.py $(CASES)/mask_layers_before.def $(CASES)/mask_layers_after.def \
	    $(TECH_LEF) $(HELD_LAYERS))
