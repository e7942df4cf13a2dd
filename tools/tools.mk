# commands of synthesis, layout, simulation and equivalence, with the options that every call shares
THREADS ?= 8
SYNTH_THREADS ?= 4
SIM_THREADS ?= 4

SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM = poppy sim --threads $(SIM_THREADS) -nospecify
EQUIV = eqcheck --threads $(SYNTH_THREADS)

# synthesis script; its words are the top, the output folder, the threads, then files and parameters
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# netlist tests: $(call sim_files,BENCH_TOP,FILE_LIST,SOURCES), then plusargs
sim_files = $(SIM) --top $(1) -f $(2) $(3)
