# Reason code 13 on release 1.4's bank, from the entitlement group's spares.
# Each row names the spare that takes a gate, the net on its output and the
# signal on each input. A signal is a net of this map, or {pin INSTANCE PIN}
# for the net on that pin in release 1.4's bank, read before any pin moves.
# The compare registers hold each bit's complement on QN.

# quantity bits 31:16 all zero
set metal_gates {
    {spare_e0_and4x1_0 u_entitle/market_quantity_zero_0
        A {pin {u_entitle/compare_quantity[16]$_DFF_P_} QN} B {pin {u_entitle/compare_quantity[17]$_DFF_P_} QN}
        C {pin {u_entitle/compare_quantity[18]$_DFF_P_} QN} D {pin {u_entitle/compare_quantity[19]$_DFF_P_} QN}}
    {spare_e0_and4x1_1 u_entitle/market_quantity_zero_1
        A {pin {u_entitle/compare_quantity[20]$_DFF_P_} QN} B {pin {u_entitle/compare_quantity[21]$_DFF_P_} QN}
        C {pin {u_entitle/compare_quantity[22]$_DFF_P_} QN} D {pin {u_entitle/compare_quantity[23]$_DFF_P_} QN}}
    {spare_e0_and4x1_2 u_entitle/market_quantity_zero_2
        A {pin {u_entitle/compare_quantity[24]$_DFF_P_} QN} B {pin {u_entitle/compare_quantity[25]$_DFF_P_} QN}
        C {pin {u_entitle/compare_quantity[26]$_DFF_P_} QN} D {pin {u_entitle/compare_quantity[27]$_DFF_P_} QN}}
    {spare_e0_and4x1_3 u_entitle/market_quantity_zero_3
        A {pin {u_entitle/compare_quantity[28]$_DFF_P_} QN} B {pin {u_entitle/compare_quantity[29]$_DFF_P_} QN}
        C {pin {u_entitle/compare_quantity[30]$_DFF_P_} QN} D {pin {u_entitle/compare_quantity[31]$_DFF_P_} QN}}
    {spare_e0_and4x1_4 u_entitle/market_quantity_zero
        A u_entitle/market_quantity_zero_0 B u_entitle/market_quantity_zero_1
        C u_entitle/market_quantity_zero_2 D u_entitle/market_quantity_zero_3}
    {spare_e0_invx1_1 u_entitle/market_quantity_large
        A u_entitle/market_quantity_zero}

    {spare_e0_invx1_0 u_entitle/market_order_type_0
        A {pin {u_entitle/compare_order_type[0]$_DFF_P_} QN}}
    {spare_e0_and4x1_5 u_entitle/market_order
        A u_entitle/market_order_type_0 B {pin {u_entitle/compare_order_type[1]$_DFF_P_} QN}
        C {pin {u_entitle/compare_order_type[2]$_DFF_P_} QN} D {pin {u_entitle/compare_order_type[3]$_DFF_P_} QN}}

    {spare_e0_and2x2_0 u_entitle/market_order_size
        A u_entitle/market_order B u_entitle/market_quantity_large}

    {spare_e0_sdfhx1_0 -
        D u_entitle/market_order_size}
    {spare_e1_invx1_0 u_entitle/check_market_order_size
        A {pin spare_e0_sdfhx1_0 QN}}

    {spare_e0_and2x2_1 u_entitle/market_order_size_reject
        A {pin {u_entitle/response_accept$_DFF_P_} D} B u_entitle/check_market_order_size}
    {spare_e1_and2x2_0 u_entitle/accept_next
        A {pin {u_entitle/response_accept$_DFF_P_} D} B {pin spare_e0_sdfhx1_0 QN}}
    {spare_e1_or2x2_0 u_entitle/code_next_3
        A {pin {u_entitle/response_code[3]$_DFF_P_} D} B u_entitle/market_order_size_reject}
    {spare_e0_or2x2_0 u_entitle/code_next_2
        A {pin {u_entitle/response_code[2]$_DFF_P_} D} B u_entitle/market_order_size_reject}
    {spare_e0_or2x2_1 u_entitle/code_next_0
        A {pin {u_entitle/response_code[0]$_DFF_P_} D} B u_entitle/market_order_size_reject}
}

# register inputs that move to the new next state
set metal_rewired {
    {{u_entitle/response_accept$_DFF_P_} D u_entitle/accept_next}
    {{u_entitle/response_code[3]$_DFF_P_} D u_entitle/code_next_3}
    {{u_entitle/response_code[2]$_DFF_P_} D u_entitle/code_next_2}
    {{u_entitle/response_code[0]$_DFF_P_} D u_entitle/code_next_0}
}

# the check register in the RTL that the spare flop stands for
set metal_registers {
    {spare_e0_sdfhx1_0 u_entitle.check_market_order_size}
}
