# REFUSED INTERRUPT ON SPARES
# kind, function (for a flop, the RTL register it holds), then pin=net.
# A net is new:NAME (made here), net:NAME (a
# net of the 1.2 base), pin:INSTANCE/PIN (the net on that pin before the
# change), port:NAME (behind the input port's buffer) or output:NAME (into
# the output port's buffer, before the change). Nets of the base:
#   eco2_net42789  next state of u_regs.error_first: a refused transfer accepted, out of reset
#   net7955        fabric reset released
#   _12263_        fabric reset asserted (u_reset_fabric.stage2 QN)
#   _32530_        word write in the data phase
#   _13973_        data_addr is IRQ_STATUS
#   _13969_        data_addr is IRQ_ENABLE
#   _38050_        IRQ_ENABLE word write, or fabric reset asserted
#   _38051_        its inverse

# IRQ_STATUS BIT 1
flop	u_regs.irq_refused	D=new:refused_next	QN=new:refused_n
inv	refused	A=new:refused_n	Y=new:refused
inv	write_data_1_n	A=port:ahb_hwdata[1]	Y=new:write_data_1_n
nand2	status_write_n	A=net:_32530_	B=net:_13973_	Y=new:status_write_n
oa21	refused_kept	A1=new:status_write_n	A2=new:write_data_1_n	B=new:refused	Y=new:refused_kept
ao21	refused_next	A1=net:net7955	A2=new:refused_kept	B=net:eco2_net42789	Y=new:refused_next

# IRQ_ENABLE BIT 1
flop	u_regs.irq_enable_refused	D=new:enable_refused_next	QN=new:enable_refused_n
inv	enable_refused	A=new:enable_refused_n	Y=new:enable_refused
nor2	enable_write	A=net:_38051_	B=net:_12263_	Y=new:enable_write
nor2	enable_kept	A=new:enable_refused_n	B=net:_38050_	Y=new:enable_kept
ao21	enable_refused_next	A1=port:ahb_hwdata[1]	A2=new:enable_write	B=new:enable_kept	Y=new:enable_refused_next

# IRQ
nor2	refused_enabled	A=new:refused_n	B=new:enable_refused_n	Y=new:refused_enabled
ao21	irq_next	A1=new:refused_enabled	A2=net:net7955	B=pin:u_regs.irq$_DFF_P_/D	Y=new:irq_next
connect	u_regs.irq$_DFF_P_	D=new:irq_next

# READ DATA BIT 1
ao21	read_enable	A1=net:_13969_	A2=new:enable_refused	B=output:ahb_hrdata[1]	Y=new:read_enable
ao21	read_bit_1	A1=net:_13973_	A2=new:refused	B=new:read_enable	Y=new:read_bit_1
drive	ahb_hrdata[1]	new:read_bit_1
