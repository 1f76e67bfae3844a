# ============================================================================
# model.mk : build and run the Murphi models
# ============================================================================

MODEL_DIR     := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := cck_bank_pipeline cck_messages
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	    out=$(MODEL_BUILD)/$$name.out; \
	    rm -f $$out; \
	    $(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
	        --value-type int32_t --output $(MODEL_BUILD)/$$name.c $(MODEL_DIR)/$$name.m \
	    && $(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread \
	    && timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $$out 2>&1 \
	    && grep -q "No error found" $$out; \
	    status=$$?; \
	    grep -h 'states,' $$out 2>/dev/null | tail -1 | sed 's/^[[:space:]]*/model '$$name': /'; \
	    if [ $$status -ne 0 ]; then \
	        failed="$$failed $$name"; \
	        [ $$status -eq 124 ] && echo "model $$name: no result within $(MODEL_SECONDS) s"; \
	        grep -h -A2 "error trace for" $$out 2>/dev/null | sed -n '3s/^[[:space:]]*/model '$$name': /p'; \
	        echo "model $$name: FAILED, see $$out"; \
	    fi; \
	done; \
	[ -z "$$failed" ]
