# ============================================================================
# tools.mk : programs that run each step of the build
# ============================================================================

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH         := gatesyn
SYNTH_SCRIPT  := $(TOOLS_DIR)/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>&1)

# Settings reach the script in the environment.
synth_run = SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_LANES=$(LANES) SYNTH_THREADS=$(THREADS) \
            SYNTH_FILES=$(2) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SDC=$(SDC_FUNC) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
            SYNTH_KEEP_UNITS=$(3) SYNTH_BLACKBOX="$(BLACKBOX)" $(SYNTH) $(SYNTH_SCRIPT)

# An SDC line that synthesis cannot run is only a warning there, so the log
# is searched for it and for errors that left a netlist behind.
SYNTH_FAULTS  := \[SDC-[0-9]+\]|^ERROR
synth_faults  = if grep -nE '$(SYNTH_FAULTS)' $(1); then echo "synthesis: the log shows the faults above"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV         := $(TOOLS_DIR)/eqcheck.sh
EQUIV_VERSION := $(shell eqcheck --version 2>&1)
EQUIV_WALL    ?= 1800

equiv_run = EQUIV_WORK=$(1) EQUIV_NETLIST=$(2) EQUIV_HINTS=$(3) EQUIV_FILES=$(4) EQUIV_TOP=$(TOP) \
            EQUIV_LANES=$(LANES) EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) \
            EQUIV_BLACKBOX="$(BLACKBOX)" \
            $(EQUIV)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# The ORFS flow runs on laypnr through OPENROAD_EXE. Its databases are
# laypnr's own, so they are handed to other tools as DEF.
PNR           := /usr/local/bin/laypnr
PNR_VERSION   := $(shell $(PNR) -version 2>&1)
PNR_BATCH     := $(PNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_FLOW_VARS := OPENROAD_EXE=$(PNR)

# Messages of a flow log that fail the build through global placement:
# unconstrained endpoints and other gaps that check_setup finds, names in
# the constraints that match nothing, and errors of macro placement and of
# the power grid.
PNR_FAULTS    := unconstrained endpoint|unclocked|missing set_(input|output)_delay|not found|matches nothing \
                 |\[ERROR|MPL-[0-9]+.*(overlap|outside|illegal)|PDN-[0-9]+.*(unconnected|not connected|no connect)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM           := poppy
SIM_VERSION   := $(shell $(SIM) --version 2>&1)
