# ============================================================================
# formal.mk  Property proofs of RTL units
# ============================================================================

FORMAL_BUILD := $(CURDIR)/build/formal

.PHONY: formal formal-bad

# sch_deq_ready never falls while the scheduler dequeues only ready queues
formal:
	@mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d $(FORMAL_BUILD)/queue_ready queue_ready.sby
	grep -q "DONE (PASS" $(FORMAL_BUILD)/queue_ready/logfile.txt

# The same proof on a queue table whose dequeues take the express mask
# without its one-cycle lag. It must fail.
formal-bad:
	@mkdir -p $(FORMAL_BUILD)/bad
	sed 's/dequeue_mask\[sch_deq_queue\[2:0\]\]/express_mask[sch_deq_queue[2:0]]/' rtl/sbm_queue_table.sv \
	  > $(FORMAL_BUILD)/bad/sbm_queue_table.sv
	! cmp -s rtl/sbm_queue_table.sv $(FORMAL_BUILD)/bad/sbm_queue_table.sv
	cd formal && ! sby -f -d $(FORMAL_BUILD)/queue_ready_bad queue_ready_bad.sby
	grep -q "DONE (FAIL" $(FORMAL_BUILD)/queue_ready_bad/logfile.txt
