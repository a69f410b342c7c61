# Simulator command of the project's own checks
CHECK_SIM = tools/check_sim.sh
