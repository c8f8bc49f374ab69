# kvb_top patch: register accesses on their handshake alone

# Write handshake
# The write decode reads axil_awready from the ready's own flop, true for
# SCRATCH and inverted for COMMAND and the response. The valids are taken
# where the ready's next state reads them, after the port buffers that
# drive the register block, since the entry buffer of axil_wvalid is a
# hold cell.
set ready_flop {u_regs.axil_awready$_SDFFE_PP0P_}
set ready_next {u_regs._1321_}
if {[pin_net $ready_next Y] ne [pin_net $ready_flop D]} { fail "$ready_next does not drive axil_awready" }
set address_valid [pin_net $ready_next A]
set data_valid [pin_net $ready_next B]
set scratch_decode {u_regs._0921_}
set command_decode {u_regs._1313_}
set response_next {u_regs._1328_}
set ready_inverted [pin_net $command_decode E]
set ready [pin_net $scratch_decode D]
if {[pin_net $response_next B2] ne $ready_inverted} { fail "$response_next does not read the inverted axil_awready" }
foreach iterm [$ready_inverted getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
    if {[[[$buffer findITerm A] getNet] getName] ne [[pin_net $ready_flop QN] getName]} {
      fail "[$ready_inverted getName] is not the buffered QN of $ready_flop"
    }
  }
}
set write [add_cell AND3x1_ASAP7_75t_R u_regs.write_handshake Y \
    [list A $ready B $address_valid C $data_valid]]
set write_inverted [add_cell INVx1_ASAP7_75t_R u_regs.write_handshake_n Y [list A $write]]
hook [find_inst $scratch_decode] D $write
hook [find_inst $command_decode] E $write_inverted
hook [find_inst $response_next] B2 $write_inverted

# Read handshake
# axil_rvalid's next state reads axil_arready inverted where no response
# waits, and axil_arready's next state reads axil_arvalid.
set read_next {u_regs._1326_}
set read_ready_next {u_regs._1320_}
if {[pin_net $read_ready_next Y] ne [pin_net {u_regs.axil_arready$_SDFFE_PP0P_} D]} { fail "$read_ready_next does not drive axil_arready" }
set read_ready_inverted [pin_net $read_next B2]
set request_inverted [add_cell INVx1_ASAP7_75t_R u_regs.read_request_n Y [list A [pin_net $read_ready_next A]]]
set read_inverted [add_cell OR2x2_ASAP7_75t_R u_regs.read_handshake_n Y \
    [list A $read_ready_inverted B $request_inverted]]
hook [find_inst $read_next] B2 $read_inverted
