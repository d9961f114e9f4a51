# Scan shift simulation runs on the team simulator's Verilator front end
VERILATOR := poppy verilate
