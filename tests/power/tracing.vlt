`verilator_config

// Only the design is dumped, down to the pins of each cell, because the power tool annotates
// pins and not nets. A file rule on the testbench would also stop tracing in the design below
// it, so the testbench is excluded by scope.
tracing_off -scope "funen_mci_tb*"
tracing_on -scope "funen_mci_tb.dut*"
