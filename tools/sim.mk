SIMULATE = poppy sim
SIMULATE_FLAGS = --seed 1
SIGNOFF = signoff
