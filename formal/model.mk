# Murphi models

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_LIMIT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

# faulty variants and the error that each must end with
MODEL_FAULTS := txd_link_fault1 txd_link_fault2 txd_link_fault3 txd_link_fault4 \
                txd_hcache_fault1 txd_hcache_fault2
txd_link_fault1_EXPECT := link beat buffer overflow
txd_link_fault2_EXPECT := link beat buffer overflow
txd_link_fault3_EXPECT := beat of a request from before the reset
txd_link_fault4_EXPECT := beat without a credit
txd_hcache_fault1_EXPECT := hit returned a stale or foreign header
txd_hcache_fault2_EXPECT := no way filled before a flush is valid after it

.PHONY: model model-always
model-always:

model: $(MODEL_DIR)/txd_link.pass $(MODEL_DIR)/txd_hcache.pass \
       $(addprefix $(MODEL_DIR)/,$(addsuffix .fail,$(MODEL_FAULTS)))
	@echo "model: all checks done"

.PRECIOUS: $(MODEL_DIR)/%.m $(MODEL_DIR)/%.c $(MODEL_DIR)/%.bin

$(MODEL_DIR):
	mkdir -p $@

# copy a model with its FAULT constant set
$(MODEL_DIR)/%.m: | $(MODEL_DIR)
	@echo "model: writing variant $*"
	sed 's/^  FAULT: 0;/  FAULT: $(lastword $(subst _fault, ,$*));/' \
	  formal/$(firstword $(subst _fault, ,$*)).m > $@
	grep -q '^  FAULT: $(lastword $(subst _fault, ,$*));' $@

$(MODEL_DIR)/txd_link.m: formal/txd_link.m | $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/txd_hcache.m: formal/txd_hcache.m | $(MODEL_DIR)
	cp $< $@

$(foreach f,$(MODEL_FAULTS),$(eval $(MODEL_DIR)/$(f).m: formal/$(firstword $(subst _fault, ,$(f))).m))

# generate and compile each checker
$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# run a model that must pass within the time limit
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin model-always
	@echo "model: checking $*"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  echo "model: $* FAILED (exit $$status after $$((end - start)) s, see $(MODEL_DIR)/$*.log)"; exit 1; \
	fi; \
	echo "model: $* passed in $$((end - start)) s"; \
	touch $@

# run a faulty variant that must fail with its own error
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin model-always
	@echo "model: checking faulty variant $*"
	@rm -f $@
	@timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '$($*_EXPECT)' $(MODEL_DIR)/$*.log; then \
	  echo "model: $* did not fail with \"$($*_EXPECT)\" (exit $$status, see $(MODEL_DIR)/$*.log)"; exit 1; \
	fi; \
	echo "model: $* failed as expected: $($*_EXPECT)"; \
	touch $@
