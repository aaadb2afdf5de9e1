# simulator runs of the project's own checks: LOG TOP FILELIST, passing on the bench's verdict
check_simulate = POPPY=$(POPPY) THREADS=$(CHECK_THREADS) SEED=$(SEED) tools/poppy_run.sh $1 $2 $3
# netlists run with the kit's cell models, without their timing
check_simulate_netlist = $(call check_simulate,$1,$2,$3) -nospecify
