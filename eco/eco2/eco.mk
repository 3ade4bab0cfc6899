# ==============================================================
# eco.mk    settings of ECO 2
# ==============================================================

# A metal-only change on the spare cells of release 3.1
ECO_KIND := metal
