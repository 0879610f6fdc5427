# Scan flops

# Swap every flop for its scan twin before the grid is built, because
# scan_replace crashes on this kit once the grid exists. The scan inputs
# stay open until the chains are stitched.
scan_replace
