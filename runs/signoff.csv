name,figure,value
tlpchk,bench_cycles,27738
tlpchk,bench_dense_egress_gap_cycles,0
tlpchk,bench_latency_cycles,12
tlpchk,bench_millicycles_per_flit,2000
