# retune queue: a command that finds the queue full is kept
# Release 1.2's netlist computes, in rt_out, push = cmd_valid & ~full, pop = load & ~empty, and
# drop = cmd_valid & full. Release 1.3 writes every command (push = cmd_valid), moves the head on
# advance = pop | (cmd_valid & full), and counts drop = cmd_valid & full & ~pop. The count logic
# reads advance where it read pop. The head's own gates that read pop also decode the read address
# of the output register, which keeps pop, so the head gets two spare nand2 of its own. All five
# spares come from cluster c36, 30 to 45 um south of the queue's control logic.
#
# Each entry: instance, pin, the net that it is on in release 1.2, the net that it joins, reason.
# An entry on a spare input that leaves a tie net cuts that tie branch.

set eco_new_nets {u_rt_out.advance_n u_rt_out.advance u_rt_out.head_up_n u_rt_out.head_carry_n u_rt_out.evict}

set eco_edits {
    spare_c36_nor2_0 A spare_c36_lo_0 _01631_
        "advance_n = nor(pop, cmd_valid & full)"
    spare_c36_nor2_0 B spare_c36_lo_0 _31360_
        "second input of advance_n, the term that set drop in release 1.2"
    spare_c36_nor2_0 Y {} u_rt_out.advance_n
        "drives advance_n"
    spare_c36_inv_0 A spare_c36_lo_2 u_rt_out.advance_n
        "advance for the head and count pins that read pop"
    spare_c36_inv_0 Y {} u_rt_out.advance
        "drives advance"
    spare_c36_nand2_0 A spare_c36_lo_0 u_rt_out.advance
        "head_up_n = nand(advance, ~head[0]) for head bit 0"
    spare_c36_nand2_0 B spare_c36_lo_0 _01633_
        "~head[0] from the head's own inverter"
    spare_c36_nand2_0 Y {} u_rt_out.head_up_n
        "drives head_up_n"
    spare_c36_nand2_1 A spare_c36_lo_1 u_rt_out.advance
        "head_carry_n = nand(advance, head[0]) for head bit 1"
    spare_c36_nand2_1 B spare_c36_lo_1 {u_rt_out.head[0]}
        "head[0]"
    spare_c36_nand2_1 Y {} u_rt_out.head_carry_n
        "drives head_carry_n"
    spare_c36_mux2_0 A0 spare_c36_lo_2 _31360_
        "evict = cmd_valid & full while no entry leaves; A1 stays tied low"
    spare_c36_mux2_0 S spare_c36_lo_2 _01631_
        "pop selects the tied-low input"
    spare_c36_mux2_0 X {} u_rt_out.evict
        "drives evict"

    _32421_ A _01800_ spare_c36_hi
        "push = cmd_valid: the gate that formed cmd_valid & ~full now inverts cmd_valid alone"
    _32725_ A2 net8154 u_rt_out.advance
        "head bit 0"
    _32725_ B1 _01634_ u_rt_out.head_up_n
        "head bit 0; _01634_ keeps pop for the read address"
    _32726_ B _01641_ u_rt_out.head_carry_n
        "head bit 1; _01641_ keeps pop for the read address"
    _61088_ B net8154 u_rt_out.advance
        "count bit 0"
    _61090_ B1 net8154 u_rt_out.advance
        "count bits 1 and 2"
    _61092_ B net8154 u_rt_out.advance
        "count bit 2"
    _61090_ A1 _01632_ u_rt_out.advance_n
        "count bits 1 and 2, inverted term; _01632_ keeps ~pop for the output register"
    rebuffer8742 A _31360_ u_rt_out.evict
        "the drop register's buffer now carries evict"
}

# every cell whose pins change
set eco_cells {spare_c36_nor2_0 spare_c36_inv_0 spare_c36_nand2_0 spare_c36_nand2_1 spare_c36_mux2_0
    _32421_ _32725_ _32726_ _61088_ _61090_ _61092_ rebuffer8742}
