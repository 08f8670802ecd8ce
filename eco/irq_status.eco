# release 1.4 in terms of the routed release 1.3 top
#
# signal NAME = literal & literal ...   an AND of register outputs and ports that
#                                        the routed netlist computes, found there by
#                                        simulation; !NAME is its complement
# node NAME = gate(input, ...)           new logic: nand2 nor2 inv buf and2 andn2
#                                        xor2 mux2 aoi21 oai21
# edit or_and ENDPOINT a b select        ENDPOINT becomes X | (a & b & select), where X,
#                                        the old value, is 0 whenever select is 1
# edit or ENDPOINT term                  X | term, X is 0 whenever term is 1
# edit and_not ENDPOINT term             X & !term, X is 1 whenever term is 1
# tie BIT high|low                       a revision bit moves to the other cell of its pair
#
# ENDPOINT is a port or INSTANCE/PIN; the new gate goes in front of the buffers
# that drive it. The equivalence proof checks every statement.

# IRQ_STATUS read: phase_register and phase_addr[6:2] == 5
signal addr_5_low = u_ahb.phase_addr[2] & !u_ahb.phase_addr[3] & u_ahb.phase_addr[4]
node read_n = nand2(u_ahb.phase_register, addr_5_low)
node high_n = nand2(!u_ahb.phase_addr[5], !u_ahb.phase_addr[6])
node select = nor2(read_n, high_n)
node select_n = inv(select)

edit or_and hrdata[0] u_regs.status_frame u_regs.enable_frame select
edit or_and hrdata[4] u_regs.status_overrun[0] u_regs.enable_overrun[0] select
edit or_and hrdata[5] u_regs.status_overrun[1] u_regs.enable_overrun[1] select
edit or_and hrdata[6] u_regs.status_overrun[2] u_regs.enable_overrun[2] select
edit or_and hrdata[7] u_regs.status_overrun[3] u_regs.enable_overrun[3] select
edit or_and hrdata[8] u_regs.status_done[0] u_regs.enable_done[0] select
edit or_and hrdata[9] u_regs.status_done[1] u_regs.enable_done[1] select
edit or_and hrdata[10] u_regs.status_done[2] u_regs.enable_done[2] select
edit or_and hrdata[11] u_regs.status_done[3] u_regs.enable_done[3] select

# a word access to 0x0014 is accepted in the hclk window: OKAY and a register data
# phase; the state register of hreadyout holds its complement
signal upper_clear = !haddr[8] & !haddr[9] & !haddr[10] & !haddr[11] & !haddr[13] & !haddr[14] & !haddr[15]
signal middle_clear = !haddr[7] & !haddr[12]
signal low_clear = !haddr[5] & !haddr[6]
signal size_low = !hsize[0] & !hsize[2] & !haddr[0] & !haddr[1]
node bus_n = nand2(hsel, hready)
node access_n = nand2(htrans[1], hreadyout)
node access = nor2(bus_n, access_n)
node upper_n = nand2(upper_clear, middle_clear)
node offset_n = nand2(low_clear, haddr[2])
node address = nor2(upper_n, offset_n)
node word_n = nand2(size_low, hsize[1])
node index_n = nand2(!haddr[3], haddr[4])
node request = nor2(word_n, index_n)
node granted_n = nand2(access, address)
node window = andn2(request, granted_n)
node window_n = inv(window)

edit or u_ahb.phase_register/D window
edit and_not u_ahb.state[1]/D window
edit and_not u_ahb.state[0]/D window

# revision 3
tie u_regs.u_revision.revision[0] high
