# Simulator of the scan shift test: the kit's cell models run untimed
SCAN_SIM_THREADS := 4
SCAN_SIMULATOR   := poppy sim --threads $(SCAN_SIM_THREADS) --seed 1 -nospecify --top scan_shift_tb -f
