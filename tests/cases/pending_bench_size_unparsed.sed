s/^bench_size  in_bits_per_cycle 496 at SUBCARRIERS = 4 /bench_size  in_bits_per_cycle at 4 subcarriers 496 /
