# ============================================================================
# formal.mk  Property proofs of RTL units
# ============================================================================

FORMAL_BUILD   := $(CURDIR)/build/formal
FORMAL_SPOILED := $(FORMAL_BUILD)/spoiled
FORMAL_PROOFS  := queue-ready bank-mapper queue-index deliver-start reader-turns

.PHONY: formal formal-bad $(addprefix formal-,$(FORMAL_PROOFS)) $(addprefix formal-bad-,$(FORMAL_PROOFS))

formal: $(addprefix formal-,$(FORMAL_PROOFS))

formal-bad: $(addprefix formal-bad-,$(FORMAL_PROOFS))

# $(1) proof name. The run must end in a pass, or in a failure for a
# spoiled copy, and a run that stops early gives neither.
define sby_pass
	@mkdir -p $(FORMAL_BUILD)
	cd formal && sby -f -d $(FORMAL_BUILD)/$(1) $(1).sby
	grep -q "DONE (PASS" $(FORMAL_BUILD)/$(1)/logfile.txt
endef

define sby_fail
	cd formal && ! sby -f -d $(FORMAL_BUILD)/$(1) $(1).sby
	grep -q "DONE (FAIL" $(FORMAL_BUILD)/$(1)/logfile.txt
endef

# ----------------------------------------------------------------------------
# Dequeue readiness
# ----------------------------------------------------------------------------

# sch_deq_ready never falls while the scheduler dequeues only ready queues
formal-queue-ready:
	$(call sby_pass,queue_ready)

# The same proof on a queue table whose dequeues take the express mask
# without its one-cycle lag. It must fail.
formal-bad-queue-ready:
	@mkdir -p $(FORMAL_SPOILED)/queue_ready
	sed 's/dequeue_mask\[sch_deq_queue\[2:0\]\]/express_mask[sch_deq_queue[2:0]]/' rtl/sbm_queue_table.sv \
	  > $(FORMAL_SPOILED)/queue_ready/sbm_queue_table.sv
	! cmp -s rtl/sbm_queue_table.sv $(FORMAL_SPOILED)/queue_ready/sbm_queue_table.sv
	$(call sby_fail,queue_ready_bad)

# ----------------------------------------------------------------------------
# Bank mapper
# ----------------------------------------------------------------------------

# A writer never asks while its own choice is held, so the port-full flags
# for two and three more cells are never selected, and a read request names
# a bank whose busy count is zero
formal-bank-mapper:
	$(call sby_pass,bank_mapper)

# A writer that asks again while its request is still registered, and a
# reader that picks a read without looking at read_free. Each must fail.
formal-bad-bank-mapper:
	@mkdir -p $(FORMAL_SPOILED)/bank_mapper_writer $(FORMAL_SPOILED)/bank_mapper_reader
	sed 's/ && !ingress_pop && !request_valid$$/ \&\& !ingress_pop/' rtl/sbm_cell_writer.sv \
	  > $(FORMAL_SPOILED)/bank_mapper_writer/sbm_cell_writer.sv
	! cmp -s rtl/sbm_cell_writer.sv $(FORMAL_SPOILED)/bank_mapper_writer/sbm_cell_writer.sv
	$(call sby_fail,bank_mapper_writer_bad)
	sed 's/bank_ready\[index\] = read_free\[cell_address\[index\]\[9:7\]\];/bank_ready[index] = 1'"'"'b1;/' \
	  rtl/sbm_egress_reader.sv > $(FORMAL_SPOILED)/bank_mapper_reader/sbm_egress_reader.sv
	! cmp -s rtl/sbm_egress_reader.sv $(FORMAL_SPOILED)/bank_mapper_reader/sbm_egress_reader.sv
	$(call sby_fail,bank_mapper_reader_bad)

# ----------------------------------------------------------------------------
# Reader queue index
# ----------------------------------------------------------------------------

# A reader context reads queue_index only after its start has written it
formal-queue-index:
	$(call sby_pass,queue_index)

# A reader that takes a link result whose tag is not valid, so that a
# context leaves its idle state without a start
formal-bad-queue-index:
	@mkdir -p $(FORMAL_SPOILED)/queue_index
	sed "s/link_result_valid \&\& link_tag_valid\[1\] \&\& link_tag\[1\] == 3'(index)/link_result_valid \&\& link_tag[1] == 3'(index)/" \
	  rtl/sbm_egress_reader.sv > $(FORMAL_SPOILED)/queue_index/sbm_egress_reader.sv
	! cmp -s rtl/sbm_egress_reader.sv $(FORMAL_SPOILED)/queue_index/sbm_egress_reader.sv
	$(call sby_fail,queue_index_bad)

# ----------------------------------------------------------------------------
# Held dequeue start
# ----------------------------------------------------------------------------

# A held dequeue is released only in the cycle that takes its context out of
# idle, so reader A never needs the start for a released hold
formal-deliver-start:
	$(call sby_pass,deliver_start)

# A hold released without waiting for its slot
formal-bad-deliver-start:
	@mkdir -p $(FORMAL_SPOILED)/deliver_start
	sed 's/assign hold_free       = !slot_busy\[hold_queue\[5\]\]\[hold_context\];/assign hold_free       = 1'"'"'b1;/' \
	  rtl/sbm_queue_table.sv > $(FORMAL_SPOILED)/deliver_start/sbm_queue_table.sv
	! cmp -s rtl/sbm_queue_table.sv $(FORMAL_SPOILED)/deliver_start/sbm_queue_table.sv
	$(call sby_fail,deliver_start_bad)

# ----------------------------------------------------------------------------
# Reader service order
# ----------------------------------------------------------------------------

# Lookups and link reads pass a waiting context over at most 7 times
formal-reader-turns:
	$(call sby_pass,reader_turns)

# A pointer that moves only while nothing is picked. The pointer's update
# leaves its block for one of its own with the condition inverted.
# $(1) pointer, $(2) choice, $(3) found flag, $(4) folder
define spoil_pointer
	@mkdir -p $(FORMAL_SPOILED)/$(4)
	sed -e "/^ *$(1) *<= '0;$$/d" -e "/^ *$(1) *<= $(2) + 3'd1;$$/d" \
	  -e "s/^endmodule/  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) $(1) <= '0;\n    else if (!$(3)) $(1) <= $(2) + 3'd1;\n  end\n\nendmodule/" \
	  rtl/sbm_egress_reader.sv > $(FORMAL_SPOILED)/$(4)/sbm_egress_reader.sv
	test $$(diff rtl/sbm_egress_reader.sv $(FORMAL_SPOILED)/$(4)/sbm_egress_reader.sv | grep -c '^[<>]') -eq 7
endef

formal-bad-reader-turns:
	$(call spoil_pointer,lookup_pointer,lookup_choice,lookup_found,reader_turns_lookup)
	$(call sby_fail,reader_turns_lookup_bad)
	$(call spoil_pointer,link_pointer,link_choice,link_load_pick,reader_turns_link)
	$(call sby_fail,reader_turns_link_bad)
