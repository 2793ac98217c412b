# scan_chains.txt (chain, position, flop) to the testbench's chain lengths
{ length_of[$1]++ }
END {
    if (longer != "") length_of[longer]++
    line = "localparam int CHAIN_LENGTH [8] = '{"
    for (i = 0; i < 8; i++) line = line (i ? ", " : "") (length_of[i] + 0)
    print line "};"
}
