# threads and cores
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
pinned = taskset -c $(FLOW_CPUS)

# synthesis: $(call synthesize,OUT_DIR,TOP,SDC,SOURCES,LOG)
synthesize = $(pinned) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1

# layout stage: $(call layout_stage,SCRIPT,LOG)
layout_stage = $(pinned) laypnr -threads $(FLOW_THREADS) -no_init -no_splash -log $(2) -exit $(1) > /dev/null

# picture of a DEF: $(call draw_layout,SCRIPT,LOG)
draw_layout = QT_QPA_PLATFORM=offscreen $(pinned) openroad -no_init -no_splash -gui -exit $(1) > $(2) 2>&1

# log lines that report a constraint naming nothing
unmatched_layout = \[WARNING STA-0(349|350|351|352|363|366|471)\]
unmatched_synth = SDC-002.*(nothing is named|reaches nothing|names nothing|is left with nothing)

# versions for the record
tool_versions = gatesyn --version; laypnr -version; openroad -version
