# Murphi models of the retry and ack protocol (rumur)

HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
OUT ?= /var/cache/steatite/murphi
THREADS ?= 8
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16

set = -e 's/^  $(1): .*/  $(1): $(2);/'

# Each run is a copy of a model with some constants changed.
# build: name, model, constant settings, rumur options
define build
	mkdir -p $(OUT)
	sed -e '' $(3) $(HERE)$(2).m > $(OUT)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) $(4) --output $(OUT)/$(1).c $(OUT)/$(1).m
	$(CC) $(CFLAGS) -o $(OUT)/$(1) $(OUT)/$(1).c -lpthread
endef

# A timeout, a crash or a missing summary line fails the run.
define passes
	$(call build,$(1),$(2),$(3),$(4))
	timeout $(LIMIT) $(OUT)/$(1) > $(OUT)/$(1).log 2>&1
	grep -q 'No error found' $(OUT)/$(1).log
	grep 'states, ' $(OUT)/$(1).log
endef

# The verifier must stop with exit status 1 on the named property.
define fails
	$(call build,$(1),$(2),$(3),$(4))
	timeout $(LIMIT) $(OUT)/$(1) > $(OUT)/$(1).log 2>&1; test $$? -eq 1
	grep -q '$(5)' $(OUT)/$(1).log
	grep 'states, ' $(OUT)/$(1).log
endef

PASSING := link_no_faults link_two_faults pipeline

COUNTEREXAMPLES := link_literal_header link_ack_ignored link_drop_flit \
	link_drop_retry link_no_reserve pipeline_literal_header \
	pipeline_early_resume pipeline_no_hold pipeline_no_drain pipeline_bound_11

.PHONY: model counterexamples clean $(PASSING) $(COUNTEREXAMPLES)

model: $(PASSING)

counterexamples: $(COUNTEREXAMPLES)

# checks that must pass

link_no_faults:
	$(call passes,$@,link_messages,$(call set,MAX_FAULTS,0))

link_two_faults:
	$(call passes,$@,link_messages,$(call set,MAX_FAULTS,2))

pipeline:
	$(call passes,$@,tx_pipeline,)

# counterexamples, with absolute numbers in the traces where that stays fast

link_literal_header:
	$(call fails,$@,link_messages,$(call set,HEADER_KEEPS_RESERVE,false) $(call set,REBASE,false),,more flits unacknowledged)

link_ack_ignored:
	$(call fails,$@,link_messages,$(call set,ACK_IN_NORMAL_SETS_INSEQ,false) $(call set,REBASE,false),,flit accepted out of order)

link_drop_flit:
	$(call fails,$@,link_messages,$(call set,DROP_RETRYABLE,true) $(call set,REBASE,false),,flit accepted out of order)

link_drop_retry:
	$(call fails,$@,link_messages,$(call set,DROP_RETRY,true) $(call set,MAX_FAULTS,3) $(call set,REBASE,false),,flit accepted out of order)

link_no_reserve:
	$(call fails,$@,link_messages,$(call set,LLCRD_RESERVE,0) $(call set,MAX_FAULTS,1),--deadlock-detection off,link settles with every flit delivered" violated)

pipeline_literal_header:
	$(call fails,$@,tx_pipeline,$(call set,HEADER_KEEPS_RESERVE,false) $(call set,REBASE,false),,more flits unacknowledged)

pipeline_early_resume:
	$(call fails,$@,tx_pipeline,$(call set,RESUME_AFTER_MUX,false) $(call set,REBASE,false),,flit out of order at the pins)

pipeline_no_hold:
	$(call fails,$@,tx_pipeline,$(call set,HOLD_MACRO_ADDRESS,false) $(call set,REBASE,false),,DRS line lost)

pipeline_no_drain:
	$(call fails,$@,tx_pipeline,$(call set,DRAIN_BEFORE_READ,false) $(call set,REBASE,false),,replay read meets a write)

pipeline_bound_11:
	$(call fails,$@,tx_pipeline,$(call set,REPLAY_BOUND,11) $(call set,REBASE,false),,first replayed flit later than the bound)

clean:
	rm -f $(addprefix $(OUT)/,$(addsuffix .m,$(PASSING) $(COUNTEREXAMPLES)))
	rm -f $(addprefix $(OUT)/,$(addsuffix .c,$(PASSING) $(COUNTEREXAMPLES)))
	rm -f $(addprefix $(OUT)/,$(addsuffix .log,$(PASSING) $(COUNTEREXAMPLES)))
	rm -f $(addprefix $(OUT)/,$(PASSING) $(COUNTEREXAMPLES))
