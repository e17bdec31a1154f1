# The fast libraries give XOR2 and XNOR2 an arc group that the slow ones lack.
# The timer passes it by when both corners are loaded, and sign-off times each
# corner alone. The run's closing checks name no corner, and take both.
check_run -allow {STA-1122 STA-1556}
