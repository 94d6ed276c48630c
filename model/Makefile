# Protocol models

MODEL_BUILD := ../build/model
MODEL_NAMES := repair slice_pipeline register_port
MODEL_RUMUR := rumur --deadlock-detection stuck --pack-state off
MODEL_CC := gcc -O2 -mcx16
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

MODEL_FAULTS_repair := BUG_NO_PENDING BUG_EXTEND_IDLE BUG_NO_LAP_RESTART \
	BUG_LAP_WAITS_FOR_ACCESS \
	BUG_NO_HOLDOFF BUG_NO_REFOLD BUG_ACK_BEFORE_FLIP
MODEL_FAULTS_slice_pipeline := BUG_NO_BYPASS BUG_BYPASS_PENDING BUG_EARLY_TARGET \
	BUG_ONE_FLIP BUG_REFOLD_EARLY BUG_LAP_WAITS_FOR_ACCESS
MODEL_FAULTS_register_port := BUG_SHORT_CFG_RESET BUG_NO_FLUSH BUG_RESET_ADDRESS \
	BUG_RESET_RDATA BUG_SHORT_FLAG BUG_REPLAY BUG_NO_ABORT BUG_UNSYNCED_FLAG

.PHONY: all model model-faults

all: model

# Check each model; an error, a crash or a timeout fails the target.
model:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name: generating verifier"; \
	  $(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$$name.c $$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model $$name: checking, log in $(MODEL_BUILD)/$$name.log"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ]; then tail -n 40 $(MODEL_BUILD)/$$name.log; echo "model $$name: FAIL"; exit 1; fi; \
	  echo "model $$name: PASS in $$(( $$(date +%s) - start )) s"; \
	done

# Build each deliberate fault with one thread, for the shortest trace, and
# require the checker to reject it.
model-faults:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  case $$name in \
	    repair) faults="$(MODEL_FAULTS_repair)";; \
	    slice_pipeline) faults="$(MODEL_FAULTS_slice_pipeline)";; \
	    register_port) faults="$(MODEL_FAULTS_register_port)";; \
	  esac; \
	  for fault in $$faults; do \
	    variant=$(MODEL_BUILD)/$${name}_$$fault; \
	    sed "s/^\(  $$fault: \)false;/\1true;/" $$name.m > $$variant.m; \
	    grep -q "^  $$fault: true;" $$variant.m || { echo "model $$name: no switch $$fault"; exit 1; }; \
	    $(MODEL_RUMUR) --threads 1 --quiet --output $$variant.c $$variant.m || exit 1; \
	    $(MODEL_CC) -o $$variant $$variant.c -lpthread || exit 1; \
	    timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "error(s) found" $$variant.log; then \
	      echo "model $$name $$fault: rejected, trace in $$variant.log"; \
	      grep -E "Assertion failed|invariant .* failed|liveness .* violated|deadlock|read of undefined" $$variant.log | head -n 1; \
	    else \
	      echo "model $$name $$fault: FAIL, fault not found (exit $$status)"; exit 1; \
	    fi; \
	  done; \
	done
