MODEL_OUT := build/model
MODEL_LIMIT := 300

# the verifier runs on two threads and is stopped after MODEL_LIMIT seconds
# name, model file, sed expressions that set its constants
define run_model
	@mkdir -p $(MODEL_OUT)
	sed -e '' $(3) model/murphi/$(2).m > $(MODEL_OUT)/$(1).m
	rumur --quiet --deadlock-detection off --threads 2 --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; status=$$?; \
	end=$$(date +%s); \
	states=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_OUT)/$(1).log | tail -1 | awk '{print $$1}'); \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, no result in $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	  grep -A2 'error trace for' $(MODEL_OUT)/$(1).log; \
	  echo "model $(1): FAIL after $$states states, trace in $(MODEL_OUT)/$(1).log"; exit 1; fi; \
	echo "model $(1): pass, $$states states in $$((end - start)) s"
endef

.PHONY: model model-tools

# rumur comes from the Debian package of that name, installed here when make runs as root
model-tools:
	@command -v rumur > /dev/null || \
	  { [ "$$(id -u)" = 0 ] && apt-get update -qq && apt-get install -y -qq rumur > /dev/null; } || \
	  { echo "rumur is not installed: apt-get install rumur"; exit 1; }
	@command -v rumur > /dev/null

model: model-tools
	$(call run_model,union_messages,union_messages,)
	$(call run_model,union_pipeline,union_pipeline,)
	$(call run_model,union_pipeline_deep,union_pipeline,-e 's/^  POINTS: .*/  POINTS: 5;/' -e 's/^  REQUESTS: .*/  REQUESTS: 3;/')
	$(call run_model,union_pipeline_lanes,union_pipeline,-e 's/^  FREE_PAIRS: .*/  FREE_PAIRS: false;/' -e 's/^  MOVES: .*/  MOVES: 2;/' -e 's/^  REQUESTS: .*/  REQUESTS: 3;/')
	$(call run_model,union_pipeline_late,union_pipeline,-e 's/^  LINK_BY_SIZE: .*/  LINK_BY_SIZE: true;/')
