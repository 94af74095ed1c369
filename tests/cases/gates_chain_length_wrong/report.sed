# Bad input for the chain length comparison of the scan shift simulation:
# a stitch report that gives the chain from scan_in[2] 999 flops
s/\(from scan_in\[2\] to scan_out\[2\]\), [0-9]* flops/\1, 999 flops/
