# Settings of the 1474.56 MHz grade

# Macro power for static IR drop, and each macro's clock energy at the core clock
set macro_extra_mw {fakeram7_256x32 1.2 fakeram_256x128 3.5}
set macro_clock_mw 3.97
