# READ
read_verilog -lib -sv <<EOT
(* blackbox *)
module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
EOT
read_slang -j 1 -f miter.f --top ic_miss_unit_miter rtl/ic_clock_gate.sv rtl/ic_order_queue.sv rtl/ic_miss_unit.sv mutant/ic_order_queue_mutant.sv mutant/ic_miss_unit_mutant.sv miter.sv
hierarchy -top ic_miss_unit_miter

# FLATTEN
# The slang frontend flattens the units. Their own assertions are left out,
# so only the miter's assumptions and assertion are checked.
proc
flatten
chformal -remove c:u_gold.* c:u_gate.*
select -assert-none t:$check c:u_gold.* c:u_gate.* %u %i
select -assert-min 2 t:$check
opt_clean
select ic_miss_unit_miter
write_rtlil -selected flat.il
