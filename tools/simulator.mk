SIM_TOOL := poppy
SIM_THREADS := 2
SIM_TIMEOUT_S := 900

# four-state run of file list $(1) with top $(2) and seed $(3), compiled and run at once
SIM_RUN = timeout $(SIM_TIMEOUT_S) $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS)

# file-list prefix of a library file, whose modules are never tops
SIM_LIBRARY := -v

# parameter of the top
SIM_PARAMETER := -G

# Netlists run on the cell models without their specify blocks, so without delays and timing checks.
SIM_NETLIST := -nospecify

# the router writes a stage's netlist for the shift simulation
SCAN_PNR_RUN = $(PNR_TOOL) -threads $(SIM_THREADS) -no_init -no_splash -exit
