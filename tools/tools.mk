# Tool commands of the flow. Only this folder names the tools.

THREADS ?= 8
# CPUs that our jobs are pinned to: by default the last THREADS of those that
# make may use (7 to 14 on a machine of 15), or all of them on a smaller one
ifndef CPUS
CPUS := $(shell python3 -c 'import os, sys; print(",".join(map(str, sorted(os.sched_getaffinity(0))[-int(sys.argv[1]):])))' $(THREADS))
endif
ifeq ($(strip $(CPUS)),)
$(error no CPUs to pin the jobs to)
endif
PIN = taskset -c $(CPUS)

SYNTH_EFFORT ?= medium

# synthesis: TOP FILE_LIST SDC OUT_DIR [BLACK_BOX ..]
SYNTH_RUN = PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(PIN) gatesyn tools/synth.tcl

# place and route: one Tcl script a stage, OpenROAD's commands
PNR_RUN = $(PIN) laypnr -threads $(THREADS) -no_splash -exit

# layout pictures, which the place and route tool does not draw
IMAGE_RUN = QT_QPA_PLATFORM=offscreen $(PIN) openroad -threads $(THREADS) -no_splash -exit

SYNTH_VERSION = gatesyn --version
PNR_VERSION = laypnr --version

# the layout scripts source this file when it is set
export PNR_TOOL_SETTINGS = tools/laypnr_settings.tcl

# four-state simulation: FILE_LIST TOP SEED
SIM_RUN = poppy sim -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps
