BUILD ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
RUN = BUILD=$(BUILD) THREADS=$(THREADS) sh run.sh

# one thread gives the shortest counterexample
RUN_SHORTEST = BUILD=$(BUILD) THREADS=1 sh run.sh

CONFIG_AND_REJECTS = 's/^  CONFIGS: 1; /  CONFIGS: 2; /' 's/^  LOCAL_REJECTS: false; /  LOCAL_REJECTS: true;  /' \
  's/^  OTHER_SOURCES: 4; /  OTHER_SOURCES: 0; /' 's/^  OTHERS: 2; /  OTHERS: 1; /'
ONE_PORT_TWO_BANKS = 's/^  PORTS: 2;/  PORTS: 1;/' 's/^  BANKS: 1;/  BANKS: 2;/' 's/^  OFFERS: 9; /  OFFERS: 4; /'

.PHONY: all port_bank port_bank_cover bank_pipeline clean

all: port_bank port_bank_cover bank_pipeline

# MESSAGES BETWEEN PORTS AND BANKS
port_bank:
	$(RUN) port_bank_2x1 port_bank.m ""
	$(RUN) port_bank_2x1_config port_bank.m "" $(CONFIG_AND_REJECTS)
	$(RUN) port_bank_1x2 port_bank.m "" $(CONFIG_AND_REJECTS) $(ONE_PORT_TWO_BANKS)
	$(RUN_SHORTEST) port_bank_extra_request_credit port_bank.m "request into a full ingress queue" $(CONFIG_AND_REJECTS) \
	  's/^  REQUEST_CREDITS: QUEUE_DEPTH + 1;/  REQUEST_CREDITS: QUEUE_DEPTH + 2;/'
	$(RUN_SHORTEST) port_bank_extra_response_credit port_bank.m "verdict into a full response FIFO" \
	  's/^  RESPONSE_CREDITS: RESPONSE_DEPTH;/  RESPONSE_CREDITS: RESPONSE_DEPTH + 1;/'
	$(RUN) port_bank_no_output_reserve port_bank.m "verdict output queue overflow" \
	  's/^  OUTPUT_RESERVE: true; /  OUTPUT_RESERVE: false;/'

# Each full condition must be reached, or the checks on it would pass unexercised
port_bank_cover:
	$(RUN) port_bank_cover_ingress port_bank.m "ingress queue never full" \
	  '$$a invariant "ingress queue never full" forall p: port_t do !(s.bank[0].boundary[p].valid & s.bank[0].queue[p].count = QUEUE_DEPTH) end;'
	$(RUN) port_bank_cover_response port_bank.m "response FIFO never full" \
	  '$$a invariant "response FIFO never full" s.port[0].response[0].count < RESPONSE_DEPTH;'
	$(RUN) port_bank_cover_output port_bank.m "output queue never full" \
	  '$$a invariant "output queue never full" s.bank[0].output.count < OUTPUT_DEPTH;'

# BANK CHECK-AND-BOOK PIPELINE
bank_pipeline:
	$(RUN) bank_pipeline bank_pipeline.m ""
	$(RUN_SHORTEST) bank_pipeline_no_d3 bank_pipeline.m "stale record" \
	  's/^  FORWARD_D3: true;/  FORWARD_D3: false;/'
	$(RUN_SHORTEST) bank_pipeline_no_d2 bank_pipeline.m "stale record" \
	  's/^  FORWARD_D2: true;/  FORWARD_D2: false;/'
	$(RUN_SHORTEST) bank_pipeline_no_reset_write bank_pipeline.m "record not fully booked at reset" \
	  's/^  WRITE_AT_RESET: true; /  WRITE_AT_RESET: false;/'
	$(RUN_SHORTEST) bank_pipeline_sweep_without_drain bank_pipeline.m "record not fully booked at reset" \
	  's/^  SWEEP_AFTER_DRAIN: true; /  SWEEP_AFTER_DRAIN: false;/'

clean:
	rm -rf $(BUILD)
