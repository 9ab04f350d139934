# ----------------------------------------------------------------------------
# model.mk
# Murphi model checks of the FIFO restart protocol
# ----------------------------------------------------------------------------

MODEL_DIR   := model/murphi
MODEL_BUILD := build/model
MODELS      := fifo_messages write_pipeline
MODEL_LIMIT := 300

# Variants that must fail, one per deliberate fault
MODEL_FAULTS := fifo_messages:1 fifo_messages:2 \
                write_pipeline:1 write_pipeline:2 write_pipeline:3 write_pipeline:4

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: C compiler not found" >&2; exit 1; }

$(MODEL_BUILD)/%: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads 2 --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model: model-tools $(addprefix $(MODEL_BUILD)/,$(MODELS))
	@for m in $(MODELS); do \
	  echo "model: $$m"; \
	  status=0; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$m > $(MODEL_BUILD)/$$m.log 2>&1 || status=$$?; \
	  tail -3 $(MODEL_BUILD)/$$m.log; \
	  if [ $$status -eq 124 ]; then echo "model: $$m ran past $(MODEL_LIMIT) s" >&2; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$$m.log || { echo "model: $$m failed" >&2; exit 1; }; \
	done
	@for fault in $(MODEL_FAULTS); do \
	  m=$${fault%%:*}; v=$${fault##*:}; \
	  sed "s/^  VARIANT : 0;/  VARIANT : $$v;/" $(MODEL_DIR)/$$m.m > $(MODEL_BUILD)/$$m.v$$v.m; \
	  grep -q "^  VARIANT : $$v;" $(MODEL_BUILD)/$$m.v$$v.m || { echo "model: no VARIANT line in $$m" >&2; exit 1; }; \
	  rumur --threads 2 --output $(MODEL_BUILD)/$$m.v$$v.c $(MODEL_BUILD)/$$m.v$$v.m || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$m.v$$v $(MODEL_BUILD)/$$m.v$$v.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$m.v$$v > $(MODEL_BUILD)/$$m.v$$v.log 2>&1 || true; \
	  if grep -q 'No error found' $(MODEL_BUILD)/$$m.v$$v.log; then \
	    echo "model: $$m variant $$v was not caught" >&2; exit 1; \
	  fi; \
	  grep -q 'error(s) found' $(MODEL_BUILD)/$$m.v$$v.log || { echo "model: $$m variant $$v did not finish" >&2; exit 1; }; \
	  echo "model: $$m variant $$v caught: $$(grep -m1 -o 'Assertion failed.*\|liveness property.*violated' $(MODEL_BUILD)/$$m.v$$v.log)"; \
	done
