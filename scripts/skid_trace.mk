# HOLD AT THE SKID REGISTERS
# Every data register of the four skid buffers in sgu_stream_in, on both
# dies of this checkout and of release 2.0: clock arrival at FF against the
# register the port delays count from, the input path with and without its
# hold buffers, and those buffers by master and stage.  Each layout is
# traced on its final extraction and again on the global routes just ahead
# of the routing stage's hold repair, replayed from its clock-tree
# database.  Release 2.0's layouts are replayed with this checkout's
# routing scripts and settings, which differ from 2.0's only in the hold
# margins, and those act after the trace.  A measurement, not a check.
SKID_DIR := $(BUILD)/skid_trace
SKID_REPORT := $(SKID_DIR)/skid_hold.txt
SKID_THREADS := 4
SKID_WIDTHS := edge 296 active 256 fill 128 psum 192
SKID_RELEASE_FLOW = $(RELEASE_DIR)/2.0/build/flow

.PHONY: skid-hold-trace skid-hold-trace-bad skid-hold-layout release-2.0-f6p6

# One layout: SKID_LAYOUT_DIR, traced into SKID_FINAL and SKID_ROUTING
# under the constraints of the die that make's bank counts give.
skid-hold-layout:
	@for file in final.odb final.spef route.def cts.odb; do \
	  test -f $(SKID_LAYOUT_DIR)/$$file || { echo "SKID HOLD TRACE FAIL: no $(SKID_LAYOUT_DIR)/$$file"; exit 1; }; \
	done
	@mkdir -p $(SKID_DIR)/hold_margin
	SKID_LAYOUT_DIR=$(SKID_LAYOUT_DIR) SKID_OUT=$(SKID_FINAL) SKID_WIDTHS="$(SKID_WIDTHS)" \
	  $(PNR_RUN) scripts/skid_hold_trace.tcl > $(SKID_FINAL).log 2>&1 || { tail -n 5 $(SKID_FINAL).log; exit 1; }
	RUN_DIR=$(SKID_LAYOUT_DIR) TRACE_DIR=$(SKID_DIR)/hold_margin TRACE_NAME=$(notdir $(basename $(SKID_ROUTING))) \
	  TRACE_TRIAL=scripts/skid_hold_replay.tcl SKID_OUT=$(SKID_ROUTING) SKID_WIDTHS="$(SKID_WIDTHS)" \
	  $(PNR_RUN) scripts/hold_margin_trace.tcl > $(SKID_ROUTING).log 2>&1 || { tail -n 5 $(SKID_ROUTING).log; exit 1; }
	@test -s $(SKID_ROUTING) || { echo "SKID HOLD TRACE FAIL: the replay wrote no $(SKID_ROUTING)"; exit 1; }

# $(1) layout folder, $(2) table name, $(3) bank counts of the die
skid_trace_layout = $(MAKE) --no-print-directory skid-hold-layout $(3) PLACE_THREADS=$(SKID_THREADS) \
  SKID_LAYOUT_DIR=$(1) SKID_FINAL=$(SKID_DIR)/$(2).tsv SKID_ROUTING=$(SKID_DIR)/$(2)_routing.tsv

# $(1) die, $(2) run folder name
skid_die = --die "$(1)" 2.0 $(SKID_DIR)/2.0_$(2).tsv $(SKID_DIR)/2.0_$(2)_routing.tsv \
  2.1 $(SKID_DIR)/2.1_$(2).tsv $(SKID_DIR)/2.1_$(2)_routing.tsv

skid-hold-trace: release-2.0-views release-2.0-f6p6
	@mkdir -p $(SKID_DIR)
	$(call skid_trace_layout,$(SKID_RELEASE_FLOW)/f5p5,2.0_f5p5)
	$(call skid_trace_layout,$(BUILD)/flow/f5p5,2.1_f5p5)
	$(call skid_trace_layout,$(SKID_RELEASE_FLOW)/f6p6,2.0_f6p6,$(F6P6))
	$(call skid_trace_layout,$(BUILD)/flow/f6p6,2.1_f6p6,$(F6P6))
	python3 scripts/skid_hold_table.py --report $(SKID_REPORT) \
	  $(call skid_die,Product (f5p5),f5p5) $(call skid_die,Derivative (f6p6),f6p6)

# RELEASE 2.0 DERIVATIVE
# Release 2.0 recorded only the derivative's figures, so its layout is
# built in the release's worktree the first time the trace needs it.
SKID_RELEASE_THREADS := 4

release-2.0-f6p6: $(SKID_RELEASE_FLOW)/f6p6/final.odb

$(SKID_RELEASE_FLOW)/f6p6/final.odb: | $(RELEASE_DIR)/2.0/Makefile
	@mkdir -p $(SKID_DIR)
	$(RELEASE_MAKE) -C $(RELEASE_DIR)/2.0 gds $(F6P6) THREADS=$(SKID_RELEASE_THREADS) > $(SKID_DIR)/release_2_0_f6p6.log 2>&1 \
	  || { tail -n 20 $(SKID_DIR)/release_2_0_f6p6.log; echo "release 2.0 derivative: build failed"; exit 1; }

# BAD INPUTS
# The small table of tests/cases must pass first.  Then a register whose
# input path starts at another bit's port, a table without its buffers
# section and one cut short must each stop the table script, and the
# product's layout with fill bit 3 wired to bit 4's data must stop the
# trace.
SKID_BAD_DIR = $(SKID_DIR)/bad
SKID_CASE := tests/cases/skid_hold_case.tsv
skid_case_die = --die case before $(1) $(1) after $(1) $(1)

skid-hold-trace-bad:
	@mkdir -p $(SKID_BAD_DIR)
	python3 scripts/skid_hold_table.py --report $(SKID_BAD_DIR)/good.txt $(call skid_case_die,$(SKID_CASE)) > $(SKID_BAD_DIR)/good.log
	sed -E 's/^(fill\tspare\t3\t.*\tport\t)fill_data\[3\]\t/\1fill_data[4]\t/' $(SKID_CASE) > $(SKID_BAD_DIR)/unclassed.tsv
	! python3 scripts/skid_hold_table.py --report $(SKID_BAD_DIR)/unclassed.txt $(call skid_case_die,$(SKID_BAD_DIR)/unclassed.tsv) \
	  > $(SKID_BAD_DIR)/unclassed.log 2>&1
	grep "SKID HOLD TRACE FAIL: register u_stream_in.u_fill.spare_data\[3\].* cannot be classed: its input path starts at fill_data\[4\]" \
	  $(SKID_BAD_DIR)/unclassed.log
	sed '/^section\tbuffers$$/,/^section\tend$$/{/^section\tend$$/!d}' $(SKID_CASE) > $(SKID_BAD_DIR)/no_buffers.tsv
	! python3 scripts/skid_hold_table.py --report $(SKID_BAD_DIR)/no_buffers.txt $(call skid_case_die,$(SKID_BAD_DIR)/no_buffers.tsv) \
	  > $(SKID_BAD_DIR)/no_buffers.log 2>&1
	grep "SKID HOLD TRACE FAIL: .*no_buffers.tsv has no buffers section" $(SKID_BAD_DIR)/no_buffers.log
	sed '/^section\tend$$/d' $(SKID_CASE) > $(SKID_BAD_DIR)/cut_short.tsv
	! python3 scripts/skid_hold_table.py --report $(SKID_BAD_DIR)/cut_short.txt $(call skid_case_die,$(SKID_BAD_DIR)/cut_short.tsv) \
	  > $(SKID_BAD_DIR)/cut_short.log 2>&1
	grep "SKID HOLD TRACE FAIL: .*cut_short.tsv has no end section" $(SKID_BAD_DIR)/cut_short.log
	! SKID_LAYOUT_DIR=$(BUILD)/flow/f5p5 SKID_OUT=$(SKID_BAD_DIR)/cut_input.tsv SKID_WIDTHS="$(SKID_WIDTHS)" \
	  $(PNR_RUN) tests/cases/skid_hold_cut_input.tcl > $(SKID_BAD_DIR)/cut_input.log 2>&1
	grep "skid hold trace: 1 skid registers without an input path of their stream, first fill spare_data\[3\]" \
	  $(SKID_BAD_DIR)/cut_input.log
	@echo "skid hold trace: every bad input refused"

skid-hold-trace-bad: PLACE_THREADS = $(SKID_THREADS)
