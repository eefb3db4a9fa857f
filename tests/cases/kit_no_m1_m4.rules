Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 10
DensityRate 1  0

DensityModel 0

Metal 5 OVER
WIDTH Table 1 entries:  0.024

Metal 5 OVER 4
DIST count 2 width 0.024
0.024 5e-05 2e-05 0.019
0.048 3e-05 3e-05 0.019
END DIST

END DensityModel 0
