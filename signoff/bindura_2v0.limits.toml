# Bindura-SRIO release 2.0: line rate with small packets at 32 descriptors, from the small-packet phase of
# the workload run (every packet 7 words, 28 bytes, each way)

kind = "block"
kit = "ihp-sg13g2"

[[goal]]
figure = "bench_small_out_cycles_per_word"
max = 3.2

[[goal]]
figure = "bench_small_in_cycles_per_word"
max = 3.2
