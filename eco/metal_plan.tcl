# CELLS AS FOUND
# Each cell with its master and the nets on some of its pins ("-" for an open pin). The pins that
# change are checked against the connections below. The stage stops on any difference.
set metal_cells {
  {u_carrier_table.framing_seen$_SDFF_PN0_ SDFHx1_ASAP7_75t_* {QN _022872_}}
  {core_run_hclk$_DFF_P_                   SDFHx1_ASAP7_75t_* {QN u_ahb.core_reset_hclk}}
  {_088978_                                NAND2x1_ASAP7_75t_* {Y _041434_}}
  {_088976_                                AND3x1_ASAP7_75t_* {Y _041433_}}
  {_088977_                                INVx1_ASAP7_75t_* {A _041433_ Y net15160}}
  {output15160                             BUFx2_ASAP7_75t_* {A net15160 Y ahb_rdata[4]}}
  {spare_00_tie_low                        TIELOx1_ASAP7_75t_* {L spare_00_low}}
  {spare_00_flop_0                         DFFHQNx1_ASAP7_75t_* {}}
  {spare_00_flop_1                         DFFHQNx1_ASAP7_75t_* {}}
  {spare_00_or2_0                          OR2x2_ASAP7_75t_* {}}
  {spare_00_oai22_0                        OAI22x1_ASAP7_75t_* {B2 spare_00_low}}
  {u_ahb.u_revision.bit_0                  TIELOx1_ASAP7_75t_* {}}
  {u_ahb.u_revision.other_0                TIEHIx1_ASAP7_75t_* {}}
}

# The two nets between the status gate and the port carry nothing else.
set metal_net_pins {
  _041433_ {_088976_/Y _088977_/A}
  net15160 {_088977_/Y output15160/A}
}

# Both synchronizer flops run on one hclk leaf and stand within this distance, in um.
set metal_sync_flops {spare_00_flop_0 spare_00_flop_1}
set metal_sync_clock hclk
set metal_sync_reach 5.0

# The touched nets are routed on these layers alone, with the vias between them and down to M1.
set metal_route_layers M2-M4

# CONNECTIONS
# Each pin with the net that it must be on now and the net that it goes to ("-" for open).
set metal_new_nets {eco_framing_meta eco_framing_flag_hclk_n eco_framing_live_n}
set metal_edits {
  {spare_00_flop_0/D           spare_00_low       _022872_}
  {spare_00_flop_0/QN          -                  eco_framing_meta}
  {spare_00_flop_1/D           spare_00_low       eco_framing_meta}
  {spare_00_flop_1/QN          -                  eco_framing_flag_hclk_n}
  {spare_00_or2_0/A            spare_00_low       eco_framing_flag_hclk_n}
  {spare_00_or2_0/B            spare_00_low       u_ahb.core_reset_hclk}
  {spare_00_or2_0/Y            -                  eco_framing_live_n}
  {spare_00_oai22_0/A1         spare_00_low       eco_framing_live_n}
  {spare_00_oai22_0/A2         spare_00_low       _041434_}
  {spare_00_oai22_0/B1         spare_00_low       _041433_}
  {_088977_/Y                  net15160           -}
  {spare_00_oai22_0/Y          -                  net15160}
  {u_ahb.u_revision.bit_0/L    u_ahb.revision[0]  -}
  {u_ahb.u_revision.other_0/H  -                  u_ahb.revision[0]}
}

# DONT_TOUCH
# The spares that now carry logic lose dont_touch. The cluster's tie net, the revision ties and the
# revision net stay ties, and the spare check holds them to dont_touch, so they are freed only while
# their pins change.
set metal_released {spare_00_or2_0 spare_00_oai22_0}
set metal_freed_for_edit {spare_00_low u_ahb.revision[0] u_ahb.u_revision.bit_0 u_ahb.u_revision.other_0}
