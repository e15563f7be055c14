tb/kcbf_tb_pkg.sv
tb/kcbf_ring_peer.sv
tb/kcbf_tb.sv
