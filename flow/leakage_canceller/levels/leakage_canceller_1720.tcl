# Settings of the 1720.32 MHz grade

# Macro power for static IR drop, and each macro's clock energy, both scaled by 14/12 with the clock
set macro_extra_mw {fakeram7_256x32 1.4 fakeram_256x128 4.1}
set macro_clock_mw 4.63
