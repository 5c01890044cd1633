[tasks]
prove
unassumed

[options]
prove: mode prove
unassumed: mode bmc
unassumed: expect fail
depth 12
multiclock on

[engines]
smtbmc z3

[script]
prove: read_slang rse_write_fifo.sv rse_sync.sv write_fifo_proof.sv --top rse_write_fifo_proof
unassumed: read_slang -G DRAIN_GUARANTEE=0 rse_write_fifo.sv rse_sync.sv write_fifo_proof.sv --top rse_write_fifo_proof
prep -top rse_write_fifo_proof

[files]
../rtl/rse_write_fifo.sv
../rtl/rse_sync.sv
write_fifo_proof.sv
