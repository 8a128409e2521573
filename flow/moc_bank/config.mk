# ----------------------------------------------------------------------------
# config.mk: sources and constraints of the way bank
# ----------------------------------------------------------------------------

moc_bank_RTL    := rtl/moc_pkg.sv rtl/moc_clock_gate.sv rtl/moc_sram.sv \
                   rtl/moc_unpack.sv rtl/moc_bank.sv
moc_bank_SDC    := constraints/moc_bank_flow.sdc
moc_bank_CLOCKS := clk
