# Simulator thread cap for testbench runs: $(call SIM_THREADS,N)

# Kept out of tools.mk, whose sum is an input of every synthesis stamp, so that it starts no synthesis again
SIM_THREADS = --threads $(1) --build-threads $(1)
