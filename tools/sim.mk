SIMULATE = poppy sim
SIMULATE_FLAGS = --seed 1
VERILATE = poppy verilate
SIGNOFF = signoff
export SIMULATE VERILATE
