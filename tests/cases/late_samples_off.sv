// Selects the late-sample testbench without injection unless +late= says otherwise
`define MCDI_LATE_SAMPLES_OFF
