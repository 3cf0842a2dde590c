# threads and cores
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7
pinned = taskset -c $(FLOW_CPUS)

# simulation, compiled and run at once in four states: $(call simulate,FILE_LIST,TOP,PLUSARGS[,DEFINES])
simulate = poppy sim -f $(1) --top $(2) $(addprefix +define+,$(4)) $(3)

# synthesis, with the design's defines in RTL_DEFINES: $(call synthesize,OUT_DIR,TOP,SDC,SOURCES,LOG)
synthesize = env SYNTH_DEFINES='$(RTL_DEFINES)' $(pinned) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) > $(5) 2>&1

# a functional patch mapped onto spare kinds: $(call eco_map,OUT,PATCH,KINDS,LOG)
eco_map = $(pinned) gatesyn tools/eco_map.tcl $(1) $(2) $(3) > $(4) 2>&1

# layout stage: $(call layout_stage,SCRIPT,LOG)
layout_stage = env FLOW_HOOKS=tools/layout_hooks.tcl $(pinned) laypnr -threads $(FLOW_THREADS) -no_init -no_splash -log $(2) -exit $(1) > /dev/null

# picture of a DEF: $(call draw_layout,SCRIPT,LOG)
draw_layout = QT_QPA_PLATFORM=offscreen $(pinned) openroad -no_init -no_splash -gui -exit $(1) > $(2) 2>&1

# log lines that report a constraint naming nothing
unmatched_layout = \[WARNING STA-0(349|350|351|352|363|366|471)\]
unmatched_synth = SDC-002.*(nothing is named|reaches nothing|names nothing|is left with nothing)

# versions for the record
tool_versions = gatesyn --version; laypnr -version; openroad -version

# equivalence: reference of the RTL, $(call equiv_reference,OUT,TOP,LIBERTY,REMOVED_PORTS,SOURCES,LOG)
equiv_reference = $(pinned) gatesyn ref --top $(2) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(4)) $(addprefix -D,$(RTL_DEFINES)) \
    --threads $(FLOW_THREADS) --findings $(1).findings -o $(1) $(5) > $(6) 2>&1

# equivalence job: $(call equiv_job,OUT,NETLIST,NAME,TOP,LIBERTY,CLOCKS,CONSTANTS)
# The netlist, reference and hints are named relative to the job's folder, inside in/.
equiv_wall_s = 900
equiv_rss_gb = 8
comma := ,
space := $(subst x,,x x)
yaml_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]
yaml_map = {$(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))}
equiv_job = sed -e "s|@NETLIST@|$(2)|" -e "s|@NAME@|$(3)|" -e "s|@TOP@|$(4)|" \
    -e "s|@LIBERTY@|$(call yaml_list,$(5))|" -e "s|@CLOCKS@|$(call yaml_list,$(6))|" \
    -e "s|@CONTROL_RULE@|$(if $(word 2,$(6)),off,on)|" -e "s|@CONSTANTS@|$(call yaml_map,$(7))|" \
    -e "s|@THREADS@|$(FLOW_THREADS)|" -e "s|@WALL_S@|$(equiv_wall_s)|" -e "s|@RSS_GB@|$(equiv_rss_gb)|" \
    tools/equiv_job.yaml > $(1)

# keys that synthesis hints ask of the job: $(call equiv_job_needs,HINTS_LEC,JOB)
equiv_job_needs = sed -n 's/^\# the job needs //p' $(1) | while read -r key; do \
    grep -qxF "$$key" $(2) || { echo "$(2) lacks '$$key', which the hints ask for"; exit 1; }; done

# equivalence run in the job's own folder: $(call equiv_check,JOB,OUT)
equiv_check = $(pinned) eqcheck --config $(1) > $(2) 2>&1
equiv_verdict = Verdict:
