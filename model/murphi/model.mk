# Dispatch ordering models

MODEL_RUN := bash model/murphi/run_model.sh
MODEL_JOBS := 4
MODEL_STUCK := 'every load is taken" violated'

# Cases that only the four-slot configuration reaches
MODEL_TWO_SLOTS := --drop-cover=half-free --drop-cover=key-then-CHAIN --drop-cover=hits --drop-cover=MODE

# One engine of four slots, an idle one-slot session, a pair session, and two context writes of different kinds
MODEL_FOUR_SLOTS := SLOTS=4 BLOCKS0=2 BLOCKS1=1 WRITES=2 MODE_WRITES=true

# Corrected rules in every configuration, longest runs first
model-pipeline-done-queue := pipeline pass MODE0=0 PAIR1=false DONEQ=4 OTHERS=3 --safety --drop-cover=set \
  --drop-cover=two-slot --drop-cover=hits
model-pipeline-ofb := pipeline pass MODE0=2 MODE1=1 PAIR1=false --drop-cover=back-to-back --drop-cover=two-slot \
  --drop-cover=done --drop-cover=hits
model-pipeline-others := pipeline pass MODE0=0 PAIR1=false OTHERS=1 --drop-cover=set --drop-cover=two-slot \
  --drop-cover=hits
model-pipeline-ctr := pipeline pass MODE0=0 PAIR1=false --safety --drop-cover=set --drop-cover=two-slot \
  --drop-cover=hits
model-pipeline-1.5 := pipeline pass CHAIN_CLEARS=false --drop-cover=back-to-back
model-pipeline-1.4 := pipeline pass --drop-cover=back-to-back --drop-cover=hits
model-messages-engines := messages pass ENGINES=2 BLOCKS1=1 $(MODEL_TWO_SLOTS)
model-messages-ctr := messages pass MODE0=0 PAIR1=false --drop-cover=set --drop-cover=two-slot $(MODEL_TWO_SLOTS)
model-messages-ofb := messages pass MODE0=2 MODE1=1 PAIR1=false --drop-cover=two-slot $(MODEL_TWO_SLOTS)
model-messages := messages pass $(MODEL_TWO_SLOTS)
model-messages-four-slots-1.4 := messages pass $(MODEL_FOUR_SLOTS) CHAIN_CLEARS=true --drop-cover=hits
model-messages-four-slots-1.5 := messages pass $(MODEL_FOUR_SLOTS) CHAIN_CLEARS=false

MODEL_CHECKS := model-pipeline-done-queue model-pipeline-ofb model-pipeline-others model-pipeline-ctr \
  model-pipeline-1.5 model-messages-engines model-messages-ctr model-messages-ofb model-messages \
  model-messages-four-slots-1.4 model-messages-four-slots-1.5

# Each counterexample replayed against the rule as first stated, or against a wrong residency rule
finding-pipeline-reentry := pipeline $(MODEL_STUCK) REENTRY_SKIPS_CHECK=false --drop-cover=back-to-back \
  --drop-cover=hits
finding-pipeline-slot-wait := pipeline $(MODEL_STUCK) SLOT_WAIT_REGISTER=false --drop-cover=back-to-back \
  --drop-cover=hits
finding-messages-reentry := messages $(MODEL_STUCK) REENTRY_SKIPS_CHECK=false $(MODEL_TWO_SLOTS)
finding-messages-slot-wait := messages $(MODEL_STUCK) SLOT_WAIT_REGISTER=false $(MODEL_TWO_SLOTS)
finding-pipeline-queue := pipeline 'issue queue overflow' QUEUE_FULL_STALL=false MODE0=0 PAIR1=false --safety \
  --drop-cover=hits
finding-messages-queue := messages 'issue queue overflow' QUEUE_FULL_STALL=false $(MODEL_TWO_SLOTS)
finding-messages-pair := messages 'slot ownership' PAIR_SHARES_COUNT=false $(MODEL_TWO_SLOTS)
finding-pipeline-updates := pipeline 'chaining data' UPDATES_FIRST=false MODE0=0 PAIR1=false --safety \
  --drop-cover=hits
finding-pipeline-context := pipeline 'chaining data' CONTEXT_CLEARS_FORWARD=false --safety --drop-cover=hits
finding-pipeline-context-1.5 := pipeline 'chaining data' CONTEXT_CLEARS_FORWARD=false CHAIN_CLEARS=false --safety
finding-pipeline-forward := pipeline 'chaining data' FORWARD_ENTRIES=1 MODE0=0 PAIR1=false --safety \
  --drop-cover=hits
finding-pipeline-pair := pipeline 'slot ownership' PAIR_SHARES_COUNT=false --safety --drop-cover=hits
finding-messages-key-keeps := messages "block runs with a key other than its session's" $(MODEL_FOUR_SLOTS) \
  CHAIN_CLEARS=false KEY_CLEARS=false
finding-messages-mode-keeps := messages 'slot ownership' $(MODEL_FOUR_SLOTS) CHAIN_CLEARS=false MODE_CLEARS=false
finding-messages-chain-clears := messages 'hits its slot with no key load" not hit' $(MODEL_FOUR_SLOTS) \
  CHAIN_CLEARS=true

MODEL_FINDINGS := finding-pipeline-reentry finding-pipeline-slot-wait finding-pipeline-queue \
  finding-messages-reentry finding-messages-slot-wait finding-messages-chain-clears finding-messages-queue \
  finding-messages-pair finding-pipeline-updates finding-pipeline-context finding-pipeline-context-1.5 \
  finding-pipeline-forward finding-pipeline-pair finding-messages-key-keeps finding-messages-mode-keeps

# Release 1.4's rule in the pipeline's first configuration, left out of make model for its time
MODEL_EXTRA := model-pipeline-1.4

.PHONY: model model-findings $(MODEL_CHECKS) $(MODEL_FINDINGS) $(MODEL_EXTRA)

# Run four single-threaded verifiers at once, each run's output kept together
model:
	@$(MAKE) --no-print-directory -f model/murphi/model.mk -j $(MODEL_JOBS) -k -O $(MODEL_CHECKS)

model-findings:
	@$(MAKE) --no-print-directory -f model/murphi/model.mk -j $(MODEL_JOBS) -k -O $(MODEL_FINDINGS)

$(MODEL_CHECKS) $(MODEL_FINDINGS) $(MODEL_EXTRA):
	$(MODEL_RUN) $($@)
