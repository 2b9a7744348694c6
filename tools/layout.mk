# ROUTER
ROUTER_CPUS ?= 0-7
ROUTER_THREADS ?= 8
ROUTER = nice -n 10 taskset -c $(ROUTER_CPUS) laypnr -threads $(ROUTER_THREADS) -no_init -no_splash -exit

# PICTURES AND CHECKS
VIEWER = QT_QPA_PLATFORM=offscreen nice -n 10 taskset -c $(ROUTER_CPUS) openroad -gui -threads $(ROUTER_THREADS) -no_init -no_splash -exit
PYTHON ?= python3
HASH = sha256sum
