# Four-state simulator command for scripts/scan_shift.py
# The script fills in {files} and {top}. The flops' delay comes from the
# bench's wrappers, so the cell models' specify blocks are left out.
SIM ?= poppy
SCAN_SIM = $(SIM) sim -f {files} --top {top} --seed 1 --threads 4 --build-threads 4 -nospecify
