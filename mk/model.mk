# Protocol models

MODEL_DIR := build/model
MODEL_SRC := model/murphi
MODELS := protocol history_pipeline
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model

model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $*"
	$(RUMUR) --threads 2 --deadlock-detection off --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# run each checker under a five-minute limit and keep its log
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@echo "model: checking $*"
	@timeout 300 $< > $@.tmp 2>&1; status=$$?; \
	  grep -v "liveness constraints" $@.tmp | tail -n 6; \
	  if [ $$status -eq 124 ]; then echo "model: $* ran past five minutes"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $@.tmp; then \
	    echo "model: $* FAILED, trace in $@.tmp"; exit 1; fi
	@mv $@.tmp $@
	@echo "model: $* passed"
