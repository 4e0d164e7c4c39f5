s/^bench_size  in_bits_per_cycle 496 /bench_size  out_peak_bits_per_cycle 120 /
