# SIMULATOR OF THE PROJECT CHECKS
# Four-state, from X, with the kit's cell models for netlists
CHECK_SIMULATOR ?= tools/simulate.sh
