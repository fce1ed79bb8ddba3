BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIMEOUT ?= 300

# constant changes, NAME=VALUE, applied to a copy of the model in $(BUILD)
CREDIT_SET ?=
PIPELINE_SET ?=
ORDER_SET ?=

# pipeline.m runs once per counter, the other counter returning at once
SPACE_RUN = EXACT_CREDIT=0 PICKS=0
CREDIT_RUN = EXACT_OCCUPANCY=0 PICKS=0
PICKS_RUN = EXACT_OCCUPANCY=0 EXACT_CREDIT=0 PICKS=1
FLOOR_RUN = $(CREDIT_RUN) COPY_FLOOR=1 RELEASE_MIN=1 CREDIT_RESERVE=18

# order.m runs one OM at pools of 3 and 2, then two OMs with any fanout behind a one-row ring
SMALL_POOL_RUN = CREDIT_POOL=2
FANOUT_RUN = OMS=2 FANOUT_KINDS=3 CELLS=2 CREDIT_POOL=2 RES_ENTRIES=2 RES_RING=1 CHANNEL=12

.PHONY: all model credit pipeline-space pipeline-credit pipeline-picks pipeline-floor order order-small-pool \
  order-fanout faults clean

all model: credit pipeline-space pipeline-credit pipeline-picks pipeline-floor order order-small-pool order-fanout

# generate, compile, run; a time-out, a missing constant or any error fails
define check
	@mkdir -p $(BUILD)
	@cp $(2).m $(BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$(1).m; \
	done
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@status=0; timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || status=$$?; \
	grep -v "thread [0-9]*:\|liveness constraints proved" $(BUILD)/$(1).log | tail -n 40 > $(BUILD)/$(1).summary; \
	if [ $$status -eq 124 ]; then echo "$(1): time-out after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  cat $(BUILD)/$(1).summary; echo "$(1): FAIL (log in $(BUILD)/$(1).log)"; exit 1; fi; \
	echo "$(1): PASS, $$(grep 'states,' $(BUILD)/$(1).log)"
endef

credit:
	$(call check,credit,credit,$(CREDIT_SET))

pipeline-space:
	$(call check,pipeline_space,pipeline,$(SPACE_RUN) $(PIPELINE_SET))

pipeline-credit:
	$(call check,pipeline_credit,pipeline,$(CREDIT_RUN) $(PIPELINE_SET))

pipeline-picks:
	$(call check,pipeline_picks,pipeline,$(PICKS_RUN) $(PIPELINE_SET))

pipeline-floor:
	$(call check,pipeline_floor,pipeline,$(FLOOR_RUN) $(PIPELINE_SET))

order:
	$(call check,order,order,$(ORDER_SET))

order-small-pool:
	$(call check,order_small_pool,order,$(SMALL_POOL_RUN) $(ORDER_SET))

order-fanout:
	$(call check,order_fanout,order,$(FANOUT_RUN) $(ORDER_SET))

# every check fails once: target, constant changes joined by commas, expected message
FAULTS = \
  pipeline-space:SPACE_RESERVE=19:occupancy_above_capacity \
  pipeline-space:FLAG_STAGES=2:occupancy_above_capacity \
  pipeline-space:TOKENS_PER_MM=3:descriptor_with_a_token_is_not_placed \
  pipeline-credit:RELEASE_MIN=4:om_credit_below_zero \
  pipeline-credit:RES_SPAN_LIMIT=5:insert_queue_overflow \
  pipeline-credit:CREDIT_RESERVE=13:covered_placement_left_a_residue \
  credit:CLEAR_ON_RELEASE=0:release_for_a_cell_the_MM_does_not_hold \
  credit:COPY_MIN=0:om_credit_below_zero \
  credit:MM_BUFFER=1:MM_buffer_overflow \
  credit:RELEASE_MIN=2:deadlock \
  pipeline-floor:COPY_FLOOR=0:om_credit_below_zero \
  order:COPY_FLOOR=0,RELEASE_MIN=2:deadlock \
  order-small-pool:COPY_FLOOR=0:deadlock \
  order:RELEASE_MIN=2:deadlock

faults:
	@for fault in $(FAULTS); do \
	  target=$${fault%%:*}; rest=$${fault#*:}; setting=$${rest%%:*}; message=$$(echo $${rest#*:} | tr _ ' '); \
	  variable=PIPELINE_SET; case $$target in credit) variable=CREDIT_SET;; order*) variable=ORDER_SET;; esac; \
	  folder=$(BUILD)/fault_$${target}_$$(echo $$setting | tr , _); \
	  if $(MAKE) --no-print-directory $$target "$$variable=$$(echo $$setting | tr , ' ')" BUILD=$$folder > /dev/null 2>&1; then \
	    echo "$$target $$setting: passed, expected a failure"; exit 1; fi; \
	  log=$$(ls $$folder/*.log); \
	  grep -q "$$message" $$log || { echo "$$target $$setting: failed without '$$message'"; exit 1; }; \
	  echo "$$target $$setting: fails as expected ($$message)"; \
	done

clean:
	rm -rf $(BUILD)
