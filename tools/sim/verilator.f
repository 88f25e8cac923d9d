--binary
--timing
--timescale 1ns/1ps
--top-module jd_tb
-o bench
-j 2
--x-initial unique
--x-assign unique
-DFUNCTIONAL
-DUNIT_DELAY=
-Wno-fatal
-Wno-lint
-Wno-style
-Wno-UNOPTFLAT
-Wno-MODDUP
-Wno-TIMESCALEMOD
-Wno-ZERODLY
