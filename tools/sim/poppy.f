--top jd_tb
--timescale 1ns/1ps
--threads 2
--build-threads 2
-D FUNCTIONAL
