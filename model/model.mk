# MODEL CHECKING
MODEL_BUILD := build/model
MODEL_THREADS ?= 4

.PHONY: model model-messages model-pipeline model-ab model-messages_ab model-pipeline_ab model-ab-bad model-test

model: model-messages model-pipeline

model-ab: model-messages_ab model-pipeline_ab

# The verifier exits non-zero on a failed property, a deadlock (every enabled rule leaves
# the state as it is) or a liveness failure, and timeout fails a run past the five minutes
# that the models are cut down to.
model-messages model-pipeline model-messages_ab model-pipeline_ab: model-%:
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/xip_$*.c model/murphi/xip_$*.m
	gcc -O2 -mcx16 -o $(MODEL_BUILD)/xip_$* $(MODEL_BUILD)/xip_$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/xip_$* > $(MODEL_BUILD)/xip_$*.log 2>&1; status=$$?; tail -n 6 $(MODEL_BUILD)/xip_$*.log; exit $$status

# Both revision-ab models must fail on a copy whose hit checks ignore the region, each
# with its own cross-region invariant, and within the same five minutes.
MODEL_AB_BAD := $(MODEL_BUILD)/ab_bad
MODEL_AB_BAD_PATCH := tests/cases/murphi_ab_cross_region_hit.patch

model-ab-bad:
	rm -rf $(MODEL_AB_BAD)
	mkdir -p $(MODEL_AB_BAD)/model/murphi
	cp model/murphi/xip_messages_ab.m model/murphi/xip_pipeline_ab.m $(MODEL_AB_BAD)/model/murphi/
	patch -s -d $(MODEL_AB_BAD) -p1 --fuzz=0 --no-backup-if-mismatch < $(MODEL_AB_BAD_PATCH)
	for name in messages_ab pipeline_ab; do \
	  rumur --threads $(MODEL_THREADS) --output $(MODEL_AB_BAD)/xip_$$name.c $(MODEL_AB_BAD)/model/murphi/xip_$$name.m || exit 1; \
	  gcc -O2 -mcx16 -o $(MODEL_AB_BAD)/xip_$$name $(MODEL_AB_BAD)/xip_$$name.c -lpthread || exit 1; \
	  timeout 300 $(MODEL_AB_BAD)/xip_$$name > $(MODEL_AB_BAD)/xip_$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "xip_$$name: no failure, exit $$status"; exit 1; fi; \
	  grep -q 'invariant "no hit across regions" failed' $(MODEL_AB_BAD)/xip_$$name.log \
	    || { echo "xip_$$name: failed, but not on no hit across regions"; tail -n 20 $(MODEL_AB_BAD)/xip_$$name.log; exit 1; }; \
	  echo "xip_$$name: no hit across regions failed as required"; \
	done

model-test:
	python3 -m pytest -q model
