s/^bench_size  in_bits_per_cycle 496 /bench_size  in_bits_per_cycle 500 /
