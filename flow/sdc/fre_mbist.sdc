# Memory BIST mode

# BIST runs on the functional clocks with test_mode at 0, and its paths into
# the record macros are already timed in func, because the record clearing
# after every core reset goes through the same BIST port. The mode therefore
# has exactly the functional constraints, with no case analysis on the SRAM
# port select.
source [file dirname [info script]]/fre_func.sdc
