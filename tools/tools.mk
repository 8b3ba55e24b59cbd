# Tools behind each step of the flow; the flow's scripts name none of them

SYNTH_THREADS  := 4
LAYOUT_THREADS := 8

SYNTHESIS := gatesyn
LAYOUT    := laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS)
PICTURE   := QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_settings -no_init -no_splash -threads 2

SYNTH_SCRIPT := tools/synth.tcl

# Procedures that wrap the layout program's own commands
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks/layout.tcl

# Each takes the log file first and the script second, and prints the
# log's tail when the step fails
show_tail     = { tail -n 40 $(1); exit 1; }
run_synthesis = $(SYNTHESIS) $(SYNTH_SCRIPT) > $(1) 2>&1 || $(call show_tail,$(1))
run_layout    = $(LAYOUT) $(2) > $(1) 2>&1 || $(call show_tail,$(1))
run_picture   = $(PICTURE) $(2) > $(1) 2>&1 || $(call show_tail,$(1))
