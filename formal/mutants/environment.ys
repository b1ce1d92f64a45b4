# READ
read_verilog -lib -sv <<EOT
(* blackbox *)
module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
EOT
read_slang -j 1 --top ic_refill_environment rtl/ic_clock_gate.sv rtl/ic_order_queue.sv rtl/ic_miss_unit.sv mutant/ic_refill.sv environment.sv
hierarchy -top ic_refill_environment

# FLATTEN
# The units' own assertions are left out, so only the promise is checked.
proc
flatten
chformal -remove c:u_miss_unit.* c:u_refill.*
select -assert-none t:$check c:u_miss_unit.* c:u_refill.* %u %i
select -assert-count 3 t:$check
opt_clean
select ic_refill_environment
write_rtlil -selected flat.il
