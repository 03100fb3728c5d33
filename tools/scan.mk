# Simulator of the scan shift check: poppy with the kit's cell models, their specify blocks off

SCAN_SIMULATE = poppy sim --threads 4 -nospecify --seed 1
