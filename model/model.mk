# Ordering models

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 900

# Build one run of a model: $(1) run name, $(2) model, $(3) constant settings,
# $(4) the error the run must report, or nothing when the run must pass.
# Runs that must fail use one thread, so that the trace is a shortest one.
define model_run
MODEL_LOGS += $(MODEL_BUILD)/$(1).log

$(MODEL_BUILD)/$(1).log: model/$(2).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $(1): building"
	@cp model/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; \
	  value=$$$${setting#*=}; \
	  sed -i "s/^  $$$$name: .*;/  $$$$name: $$$$value;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(MODEL_BUILD)/$(1).m || { echo "model: $(1): no constant $$$$name"; exit 1; }; \
	done
	@rumur --quiet --deadlock-detection stuck --threads $(if $(4),1,$(MODEL_THREADS)) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model: $(1): checking"
	@status=0; \
	start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).out); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model: $(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ -z "$(4)" ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).out; then \
	    echo "model: $(1): FAIL, see $(MODEL_BUILD)/$(1).out"; exit 1; \
	  fi; \
	  echo "model: $(1): pass, $$$$states states in $$$$seconds s"; \
	else \
	  if ! grep -q "$(4)" $(MODEL_BUILD)/$(1).out || ! grep -q "error(s) found" $(MODEL_BUILD)/$(1).out; then \
	    echo "model: $(1): FAIL, the expected error was not found"; exit 1; \
	  fi; \
	  echo "model: $(1): fails as it must ($(4)), $$$$states states in $$$$seconds s"; \
	fi; \
	mv $(MODEL_BUILD)/$(1).out $(MODEL_BUILD)/$(1).log
endef

# base revision
$(eval $(call model_run,messages_base,messages,,))
$(eval $(call model_run,pipeline_base,pipeline,DATA=false,))
$(eval $(call model_run,pipeline_base_shared_bank,pipeline,DATA=false SHARED_BANK=true,))
$(eval $(call model_run,pipeline_base_data,pipeline,LIMIT_SET=2,))
$(eval $(call model_run,pipeline_bound_limit_zero,pipeline,DATA=false WAIT_BOUND=7 LIMIT_SET=0,))
$(eval $(call model_run,pipeline_bound_limit_one,pipeline,DATA=false WAIT_BOUND=7 LIMIT_SET=1,))
$(eval $(call model_run,pipeline_bound_limit_never,pipeline,DATA=false WAIT_BOUND=7 LIMIT_SET=2,))

# final revision
$(eval $(call model_run,messages_multicast,messages,MULTICAST=true,))
$(eval $(call model_run,pipeline_multicast,pipeline,DATA=false MULTICAST=true,))
$(eval $(call model_run,pipeline_multicast_shared_bank,pipeline,DATA=false MULTICAST=true SHARED_BANK=true,))
$(eval $(call model_run,pipeline_multicast_data,pipeline,MULTICAST=true LIMIT_SET=2,))
$(eval $(call model_run,pipeline_multicast_bound_limit_never,pipeline,DATA=false MULTICAST=true WAIT_BOUND=7 LIMIT_SET=2,))
$(eval $(call model_run,pipeline_multicast_three_ports,pipeline,PORTS=3 DATA=false MULTICAST=true LIMIT_SET=2 WRITE_WORDS=1,))
$(eval $(call model_run,pipeline_multicast_three_ports_shared_bank,pipeline,PORTS=3 DATA=false MULTICAST=true LIMIT_SET=2 WRITE_WORDS=1 SHARED_BANK=true,))

# each check seen to fail once
$(eval $(call model_run,messages_without_written_before,messages,MULTICAST=true WRITTEN_BEFORE=false,rider passes an older write to its word))
$(eval $(call model_run,messages_without_rider_pop,messages,MULTICAST=true POP_RIDERS=false,second data message for one tag))
$(eval $(call model_run,pipeline_without_compete_rule,pipeline,DATA=false COMPETE_RULE=false,two grants to one port in one cycle))
$(eval $(call model_run,pipeline_without_busy,pipeline,DATA=false BANK_BUSY=false,write-back and a new request meet at the SRAM))
$(eval $(call model_run,pipeline_without_merge,pipeline,LIMIT_SET=2 MERGE=false,read returns a value other than the last write))
$(eval $(call model_run,pipeline_bound_short,pipeline,DATA=false WAIT_BOUND=6 LIMIT_SET=2,entry waits past the bound))
$(eval $(call model_run,pipeline_without_written_before,pipeline,DATA=false MULTICAST=true WRITTEN_BEFORE=false,rider passes an older write to its word))
$(eval $(call model_run,pipeline_without_same_cycle_flag,pipeline,DATA=false MULTICAST=true WRITTEN_BEFORE_SAME_CYCLE=false,rider passes an older write to its word))
$(eval $(call model_run,pipeline_two_rides,pipeline,DATA=false MULTICAST=true WAITING_READ_EXCEPTION=false,two grants to one port in one cycle))
$(eval $(call model_run,pipeline_three_ports_two_rides,pipeline,PORTS=3 DATA=false MULTICAST=true LIMIT_SET=2 WRITE_WORDS=1 WAITING_READ_EXCEPTION=false,two grants to one port in one cycle))
$(eval $(call model_run,pipeline_early_rule_two_rides,pipeline,DATA=false MULTICAST=true EARLY_RIDE_RULE=true ONE_RIDE_PER_PORT=false,two grants to one port in one cycle))

.PHONY: model
model: $(MODEL_LOGS)
	@echo "model: all runs gave their expected result"
