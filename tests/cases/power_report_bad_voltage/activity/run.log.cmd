bench +verilator+seed+1 +test=workload +period_ns=8.51
