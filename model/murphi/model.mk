# Dispatch ordering models

MODEL_RUN := bash model/murphi/run_model.sh
MODEL_STUCK := 'every load is taken" violated'

.PHONY: model model-findings

# Check the corrected rules in every configuration
model:
	$(MODEL_RUN) messages pass
	$(MODEL_RUN) messages pass MODE0=0 PAIR1=false --drop-cover=set --drop-cover=two-slot
	$(MODEL_RUN) messages pass MODE0=2 MODE1=1 PAIR1=false --drop-cover=two-slot
	$(MODEL_RUN) messages pass ENGINES=2 BLOCKS1=1
	$(MODEL_RUN) pipeline pass --drop-cover=back-to-back
	$(MODEL_RUN) pipeline pass MODE0=2 MODE1=1 PAIR1=false --drop-cover=back-to-back --drop-cover=two-slot --drop-cover=done
	$(MODEL_RUN) pipeline pass MODE0=0 PAIR1=false OTHERS=1 --drop-cover=set --drop-cover=two-slot
	$(MODEL_RUN) pipeline pass MODE0=0 PAIR1=false --safety --drop-cover=set --drop-cover=two-slot
	$(MODEL_RUN) pipeline pass MODE0=0 PAIR1=false DONEQ=4 OTHERS=3 --safety --drop-cover=set --drop-cover=two-slot

# Replay each counterexample against the rules as first stated
model-findings:
	$(MODEL_RUN) messages 'issue queue overflow' QUEUE_FULL_STALL=false
	$(MODEL_RUN) messages 'slot ownership' PAIR_SHARES_COUNT=false
	$(MODEL_RUN) messages $(MODEL_STUCK) REENTRY_SKIPS_CHECK=false
	$(MODEL_RUN) messages $(MODEL_STUCK) SLOT_WAIT_REGISTER=false
	$(MODEL_RUN) pipeline 'issue queue overflow' QUEUE_FULL_STALL=false MODE0=0 PAIR1=false --safety
	$(MODEL_RUN) pipeline 'chaining data' UPDATES_FIRST=false MODE0=0 PAIR1=false --safety
	$(MODEL_RUN) pipeline 'chaining data' CONTEXT_CLEARS_FORWARD=false --safety
	$(MODEL_RUN) pipeline 'chaining data' FORWARD_ENTRIES=1 MODE0=0 PAIR1=false --safety
	$(MODEL_RUN) pipeline 'slot ownership' PAIR_SHARES_COUNT=false --safety
	$(MODEL_RUN) pipeline $(MODEL_STUCK) REENTRY_SKIPS_CHECK=false --drop-cover=back-to-back
	$(MODEL_RUN) pipeline $(MODEL_STUCK) SLOT_WAIT_REGISTER=false --drop-cover=back-to-back
