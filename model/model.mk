# ----------------------------------------------------------------------------
# model.mk: Murphi models of the invalidation ordering
# ----------------------------------------------------------------------------

MODEL_SRC   := model/murphi
MODEL_BUILD := build/model
MODEL_CC    := cc -std=c11 -O2 -mcx16
MODEL_LIMIT := 300

MODELS := moc_messages moc_pipeline moc_pipeline_r2

# Each entry turns one rule off, and its run must end in an error
MODEL_BREAKS := moc_messages:SPLIT_CLEARS_SET \
                moc_messages:CANCEL_LINE_BEFORE \
                moc_messages:MARK_W2 \
                moc_pipeline:MARK_W2 \
                moc_pipeline:WRITE_KILL \
                moc_pipeline:HOLD_STOPS_WE \
                moc_pipeline:SELECT_HOLD \
                moc_pipeline:RESP_PULSE \
                moc_pipeline_r2:TAG_W1 \
                moc_pipeline_r2:TAG_KILL \
                moc_pipeline_r2:RESET_CLEARS \
                moc_pipeline_r2:HOLD_STOPS_WE

.PHONY: model model-pass model-break clean-model

model: model-pass model-break

# ============================================================================
# Models as written
# ============================================================================

model-pass:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODELS); do \
	  rumur --threads 4 --output $(MODEL_BUILD)/$$name.c $(MODEL_SRC)/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 30 $(MODEL_BUILD)/$$name.log; \
	    echo "FAIL $$name"; exit 1; \
	  fi; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	done

# ============================================================================
# Broken rules, each must be caught
# ============================================================================

model-break:
	@mkdir -p $(MODEL_BUILD)
	@for entry in $(MODEL_BREAKS); do \
	  name=$${entry%%:*}; switch=$${entry##*:}; run=$$name.$$switch; \
	  sed -E "s/^(  $$switch +: )true;/\1false;/" $(MODEL_SRC)/$$name.m > $(MODEL_BUILD)/$$run.m; \
	  grep -Eq "^  $$switch +: false;" $(MODEL_BUILD)/$$run.m || { echo "FAIL $$run: no switch"; exit 1; }; \
	  rumur --threads 4 --output $(MODEL_BUILD)/$$run.c $(MODEL_BUILD)/$$run.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$run $(MODEL_BUILD)/$$run.c -lpthread || exit 1; \
	  if timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$run > $(MODEL_BUILD)/$$run.log 2>&1; then \
	    echo "FAIL $$run: no error found"; exit 1; \
	  fi; \
	  grep -q "error(s) found" $(MODEL_BUILD)/$$run.log || { echo "FAIL $$run: did not finish"; exit 1; }; \
	  echo "caught $$run: $$(grep -m1 -E 'Assertion failed|Invariant' $(MODEL_BUILD)/$$run.log | sed 's/.*: //')"; \
	done

clean-model:
	rm -rf $(MODEL_BUILD)
