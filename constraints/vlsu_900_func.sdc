# Functional mode of the 900 MHz grade: core clock at 1.111 ns. Times in ps, loads in fF.
# Each port budget keeps its share of the period at 800 MHz (sc 65%, vi 44.8%, rf 40%, l2 and
# the test pins 50%), rounded up to the next 0.1 ps so that no budget falls below its share.
set vlsu_grade [dict create period 1111 sc 722.2 vi 497.8 rf 444.5 l2 555.6 test 555.6]
source [file join [file dirname [info script]] vlsu_func.sdc]

# The grade's settings would otherwise stay in the session and reach a later read of the
# base's constraints there.
unset vlsu_grade
