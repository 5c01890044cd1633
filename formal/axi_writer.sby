[tasks]
room
free
unflushed

[options]
room: mode prove
free: mode prove
unflushed: mode bmc
unflushed: expect fail
unflushed: depth 12

[engines]
room: abc pdr
free: abc pdr
unflushed: abc bmc3

[script]
room: read_slang rse_axi_writer.sv axi_writer_reference.sv axi_writer_proof.sv --top rse_axi_writer_proof
free: read_slang -G ROOM=0 rse_axi_writer.sv axi_writer_reference.sv axi_writer_proof.sv --top rse_axi_writer_proof
unflushed: read_slang -G FLUSH_EMPTIES=0 rse_axi_writer.sv axi_writer_reference.sv axi_writer_proof.sv --top rse_axi_writer_proof
prep -top rse_axi_writer_proof

[files]
../rtl/rse_axi_writer.sv
axi_writer_reference.sv
axi_writer_proof.sv
