# Protocol models

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# name:model:constant overrides (NAME=VALUE, comma-separated, - for none)
MODEL_RUNS := \
  messages:wce_messages:- \
  pipeline:wce_pipeline:WATERMARK=2,CHECK_PROGRESS=0 \
  pipeline_progress_low:wce_pipeline:OFFSETS=1,WATERMARK=2 \
  pipeline_progress_full:wce_pipeline:OFFSETS=1,WATERMARK=3

# each removes one fix, and its run must end in an error
MODEL_FAULTS := \
  messages_fault1:wce_messages:FAULT=1 \
  messages_fault2:wce_messages:FAULT=2 \
  messages_fault3:wce_messages:FAULT=3 \
  messages_fault4:wce_messages:FAULT=4 \
  messages_fault5:wce_messages:FAULT=5 \
  messages_fault6:wce_messages:FAULT=6 \
  messages_fault7:wce_messages:FAULT=7,ENTRIES=1 \
  messages_fault8:wce_messages:FAULT=8 \
  pipeline_fault1:wce_pipeline:FAULT=1,OFFSETS=1,WATERMARK=2 \
  pipeline_fault2:wce_pipeline:FAULT=2,OFFSETS=1 \
  pipeline_fault3:wce_pipeline:FAULT=3,OFFSETS=1 \
  pipeline_fault4:wce_pipeline:FAULT=4,OFFSETS=1 \
  pipeline_fault5:wce_pipeline:FAULT=5,OFFSETS=1,ENTRIES=1,WATERMARK=3

# one verifier run
# An override that matches no constant, a missing tool, a crash or a time-out fails the run.
define MODEL_CHECK
model_check() { \
  name=$$1; source=$$2; overrides=$$3; expect=$$4; \
  work=$(MODEL_BUILD)/$$name; \
  cp $(MODEL_SOURCE)/$$source.m $$work.m || return 1; \
  if [ "$$overrides" != "-" ]; then \
    for pair in $$(echo $$overrides | tr ',' ' '); do \
      key=$${pair%%=*}; value=$${pair#*=}; \
      grep -Eq "^  $$key: [0-9]+;" $$work.m || { echo "model $$name: no constant $$key"; return 1; }; \
      sed -i -E "s/^  $$key: [0-9]+;/  $$key: $$value;/" $$work.m; \
    done; \
  fi; \
  $(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --colour off \
    --output $$work.c $$work.m > $$work.rumur.log 2>&1 \
    || { echo "model $$name: rumur failed, see $$work.rumur.log"; return 1; }; \
  $(MODEL_CC) $(MODEL_CFLAGS) -o $$work $$work.c -lpthread \
    || { echo "model $$name: compile failed"; return 1; }; \
  timeout $(MODEL_SECONDS) ./$$work > $$work.log 2>&1; \
  status=$$?; \
  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $$work.log); \
  found=$$(grep -E 'Assertion failed|invariant .* failed|liveness property .* violated|^\s*deadlock' $$work.log | head -1 | sed 's/^\s*//'); \
  if [ $$status -eq 124 ]; then echo "model $$name: FAIL, time-out after $(MODEL_SECONDS) s"; return 1; fi; \
  if [ $$expect = pass ]; then \
    if [ $$status -eq 0 ] && grep -q 'No error found' $$work.log; then \
      echo "model $$name: pass, $$states"; return 0; \
    fi; \
    echo "model $$name: FAIL, $$found (see $$work.log)"; return 1; \
  fi; \
  if [ $$status -eq 1 ] && grep -q 'error(s) found' $$work.log && [ -n "$$found" ]; then \
    echo "model $$name: error found as expected, $$found"; return 0; \
  fi; \
  echo "model $$name: FAIL, the removed fix went unnoticed (status $$status)"; return 1; \
}
endef

.PHONY: model model-faults

model:
	@mkdir -p $(MODEL_BUILD)
	@$(MODEL_CHECK); \
	failed=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; overrides=$${rest#*:}; \
	  model_check $$name $$source $$overrides pass || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

model-faults:
	@mkdir -p $(MODEL_BUILD)
	@$(MODEL_CHECK); \
	failed=0; \
	for run in $(MODEL_FAULTS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; overrides=$${rest#*:}; \
	  model_check $$name $$source $$overrides error || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# Mutants 26 and 92 of the top's draw are equivalent on the slice, mutant 92 with the program
# port reports that the top drives for slices 0 to 5, and each bad case must fail.
.PHONY: equiv-mutants
equiv-mutants:
	sh tests/equiv/run_proof.sh m26 wce_slice 600 tests/equiv/m26_shadow.patch
	sh tests/equiv/run_proof.sh m92 wce_slice 600 tests/equiv/m92_shadow.patch
	! sh tests/equiv/run_proof.sh bad_m26 wce_slice 600 tests/equiv/m26_shadow.patch tests/equiv/bad_m26_bit4_always.patch
	! sh tests/equiv/run_proof.sh bad_m92 wce_slice 600 tests/equiv/m92_shadow.patch tests/equiv/bad_m92_kept_after_done.patch
