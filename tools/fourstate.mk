# Four-state simulator command for scripts/check_fourstate.py and
# scripts/unit_fourstate.py
# The script fills in {files}, {top} and {plusargs}. Registers start at X,
# which is the simulator's default in four states.
SIM ?= poppy
FOURSTATE_SIM = $(SIM) sim -f {files} --top {top} --seed 1 --threads 2 --build-threads 2 {plusargs}
