# Simulator command of the scan shift and reset checks; checks.mk names no tool

CHECK_SIMULATOR := poppy
CHECK_THREADS := 2
CHECK_TIMEOUT_S := 300

# $(call simulate_four_state,FILELIST,TOP,LOG): runs from X; the exit status goes to LOG.status, and a
# time-out leaves 124 there, so the check's verdict never depends on make's own exit
simulate_four_state = timeout $(CHECK_TIMEOUT_S) $(CHECK_SIMULATOR) sim -f $(1) --top $(2) \
	--threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -nospecify --seed 1 > $(3) 2>&1; \
	echo $$? > $(3).status

# Timing sessions of the own sign-off scripts (flat timing, clock tree), one at a time on three threads
CHECK_TIMER := laypnr
CHECK_TIMER_THREADS := 3

# $(call time_session,SCRIPT,LOG): the script takes its inputs from the environment
time_session = $(CHECK_TIMER) -threads $(CHECK_TIMER_THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Four-state run of a unit testbench: $(FOUR_STATE_SIM) -f FILELIST --top TOP PLUSARGS. It runs from X.
FOUR_STATE_SIM = timeout $(CHECK_TIMEOUT_S) $(CHECK_SIMULATOR) sim --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) --seed 1
