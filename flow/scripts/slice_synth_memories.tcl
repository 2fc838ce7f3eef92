# Arrays and ROMs become flops and logic before the flow's synthesis
# Its memory passes widened read_limit into one word named read_limit[0] and
# moved flops into the CRC ROM read ports, where the RTL check could not pair
# them with the RTL (932 registers unproved in run slice_r1).
synth -nordff -run begin:fine
memory_map
opt_clean
