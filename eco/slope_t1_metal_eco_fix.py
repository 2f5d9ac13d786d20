# ============================================================================
# slope_t1_metal_eco_fix.py : LANE_FENCE as spare cell connections
# ============================================================================
# Read by metal_map.py. Nets of the routed ECO revision are found by their
# function in a random simulation, never by name, and the mapped netlist is
# proved equivalent to the resynthesized RTL afterwards.

import random

LANES = 4

# Every mapped register address, then random words
STIMULUS = {"paddr": [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018]
                     + [random.Random(7).getrandbits(12) for _ in range(9)]}


def build(patch):
    simulation = patch.simulation
    values = simulation.values
    instances = patch.instances
    MASK = patch.mask

    def pin_net(instance, pin):
        return instances[instance][1][pin]

    def register(name):
        return simulation.register(name)

    def state(name):
        return ~values[pin_net(register(name), "QN")] & MASK

    def port(name):
        return values[name]

    # ------------------------------------------------------------------------
    # Functions of the anchors
    # ------------------------------------------------------------------------
    test_mode = port("test_mode")
    prst = (test_mode & ~port("presetn") | ~test_mode & state("u_apb_reset.stage3")) & MASK
    prst_port = (test_mode & ~port("presetn") | ~test_mode & state("u_apb_reset.stage2")) & MASK
    rst = (test_mode & ~port("rst_n") | ~test_mode & state("u_core_reset.stage3")) & MASK
    busy = state("u_regs.request_toggle_q") ^ state("u_regs.u_sync_acknowledge.stage2")
    transfer_start = state("u_regs.pending_q") & ~busy & state("u_regs.u_sync_core_up.stage2") & MASK
    access_start = port("psel") & ~state("u_regs.pready_q") & MASK
    ctrl_decode = MASK
    for bit in range(12):
        address_bit = port(f"paddr[{bit}]")
        ctrl_decode &= address_bit if bit == 2 else ~address_bit
    ctrl_decode &= MASK

    ctrl_0 = register("u_regs.ctrl_q[0]")
    hold_0 = register("u_regs.hold_q[0]")
    shadow_0 = register("u_regs.shadow_q[0]")
    near_ctrl = patch.where(ctrl_0)
    near_hold = patch.where(hold_0)
    near_shadow = patch.where(shadow_0)

    not_prst = patch.anchor("~prst", prst, near_ctrl, polarity=False)
    hold_keep = patch.anchor("~start&~prst", ~transfer_start & ~prst & MASK, near_hold)
    start_or_prst = patch.anchor("start|prst", transfer_start | prst, near_hold)
    read_start = patch.anchor("access&~prst_port", access_start & ~prst_port & MASK, near_ctrl)
    decode = patch.anchor("paddr==CTRL", ctrl_decode, near_ctrl)
    write = patch.anchor("pwrite", port("pwrite"), near_ctrl)

    # ------------------------------------------------------------------------
    # Register banks
    # ------------------------------------------------------------------------
    # The shadow bank feeds the loader's free masks, so it takes the one
    # island with four free flip-flops nearest the loader's free registers,
    # with the masks and its data gates beside it. Its four clock pins hang
    # on that island's own buffer, fed from a spare buffer beside the shadow
    # gate: the gate, an ICGx2 that clocks three registers, then drives a
    # short wire and one input. In the second layout a buffer beside the gate
    # drove the bank's clock pins in two islands over 110 um of wire (90 ps
    # of slew at TT against 60); 60 um on the gate itself slowed its edge to
    # 137 ps at SS and broke hold at two scan inputs behind it.
    free_regs = [register(f"u_loader.free_q[{lane}]") for lane in range(LANES)]
    near_loader = patch.centre([patch.where(name) for name in free_regs])
    shadow_flops = patch.take_group("sdfh", LANES, near_loader,
                                    [f"fence_shadow_q[{lane}]" for lane in range(LANES)])
    shadow_island = patch.centre([patch.where(flop) for flop in shadow_flops])
    ctrl_flops = [patch.take("sdfh", near_ctrl, f"fence_q[{lane}]") for lane in range(LANES)]
    hold_flops = [patch.take("sdfh", near_hold, f"fence_hold_q[{lane}]") for lane in range(LANES)]

    for flops, analog in ((ctrl_flops, ctrl_0), (hold_flops, hold_0)):
        for flop in flops:
            patch.connect(flop, "CLK", pin_net(analog, "CLK"))
    for flops, analog in ((ctrl_flops, ctrl_0), (hold_flops, hold_0), (shadow_flops, shadow_0)):
        for flop in flops:
            patch.connect(flop, "SE", pin_net(analog, "SE"))

    bank_buffer = patch.take("buf", shadow_island, "shadow bank clock, at the bank")
    gate_buffer = patch.take("buf", patch.where(shadow_0), "shadow bank clock, at the gate")
    trunk = patch.new_net("fence_shadow_clk_trunk")
    shadow_clock = patch.new_net("fence_shadow_clk")
    patch.connect(gate_buffer, "A", pin_net(shadow_0, "CLK"))
    patch.connect(gate_buffer, "Y", trunk)
    patch.connect(bank_buffer, "A", trunk)
    patch.connect(bank_buffer, "Y", shadow_clock)
    for flop in shadow_flops:
        patch.connect(flop, "CLK", shadow_clock)

    # Outputs of the flip-flops, and their true values
    ctrl_not = []
    hold_not = []
    shadow_not = []
    for lane in range(LANES):
        for flops, nets, name in ((ctrl_flops, ctrl_not, "fence_qn"), (hold_flops, hold_not, "fence_hold_qn"),
                                  (shadow_flops, shadow_not, "fence_shadow_qn")):
            net = patch.new_net(f"{name}_{lane}")
            patch.connect(flops[lane], "QN", net)
            nets.append(net)
    # ------------------------------------------------------------------------
    # Loader: a header that cuts a block in a fenced lane
    # ------------------------------------------------------------------------
    # fence_hit is in_block_q with the claimed lane fenced. It closes ENABLE
    # for the loader (every functional load of cfg_enable moves to
    # loader_enable), and with a header beat (fence_cut) it ends the block,
    # reports it done to its lane with no word and counts a sync error.
    # fence_hit feeds the loader's take and ready logic through loader_enable
    # and starts at the shadow bank, whose clock comes late through two
    # buffers, so its gates take the bank's island before any other part of
    # the fix and the lane registers' wires carry the distance.
    def true_value(label, name, near):
        """A net that carries register name, or its QN through a spare inverter."""
        same, inverse = simulation.find(state(name))
        if any(simulation.drivers.get(net) for net in same):
            return patch.anchor(label, state(name), near)
        gate = patch.take("inv", near, f"{label} true output")
        net = patch.new_net(label.replace("[", "_").replace("]", "").replace(".", "_"))
        patch.connect(gate, "A", pin_net(register(name), "QN"))
        patch.connect(gate, "Y", net)
        return net

    in_block = register("u_loader.in_block_q")
    lane_regs = [register(f"u_loader.lane_q[{lane}]") for lane in range(LANES)]
    done_regs = [register(f"u_loader.load_done_q[{lane}]") for lane in range(LANES)]

    terms = []
    for lane in (2, 3):
        gate = patch.take("nor2", shadow_island, f"lane_q[{lane}] fenced")
        net = patch.new_net(f"fence_term_{lane}")
        patch.connect(gate, "A", pin_net(lane_regs[lane], "QN"))
        patch.connect(gate, "B", shadow_not[lane])
        patch.connect(gate, "Y", net)
        terms.append(net)
    gate = patch.take("or2", shadow_island, "lanes 2 and 3 fenced")
    upper = patch.new_net("fence_upper")
    patch.connect(gate, "A", terms[0])
    patch.connect(gate, "B", terms[1])
    patch.connect(gate, "Y", upper)

    fence_true = []
    for lane in (0, 1):
        gate = patch.take("inv", shadow_island, f"fence_shadow_q[{lane}] true output")
        net = patch.new_net(f"fence_shadow_q_{lane}")
        patch.connect(gate, "A", shadow_not[lane])
        patch.connect(gate, "Y", net)
        fence_true.append(net)
    gate = patch.take("ao22", shadow_island, "lanes 0 and 1 fenced")
    lower = patch.new_net("fence_lower")
    patch.connect(gate, "A1", true_value("lane_q[0]", "u_loader.lane_q[0]", shadow_island))
    patch.connect(gate, "A2", fence_true[0])
    patch.connect(gate, "B1", true_value("lane_q[1]", "u_loader.lane_q[1]", shadow_island))
    patch.connect(gate, "B2", fence_true[1])
    patch.connect(gate, "Y", lower)

    block_true = true_value("in_block_q", "u_loader.in_block_q", shadow_island)
    gate = patch.take("and2", shadow_island, "in block, lane 2 or 3 fenced")
    upper_hit = patch.new_net("fence_hit_upper")
    patch.connect(gate, "A", block_true)
    patch.connect(gate, "B", upper)
    patch.connect(gate, "Y", upper_hit)
    gate = patch.take("ao21", shadow_island, "fence_hit")
    hit = patch.new_net("fence_hit")
    patch.connect(gate, "A1", block_true)
    patch.connect(gate, "A2", lower)
    patch.connect(gate, "B", upper_hit)
    patch.connect(gate, "Y", hit)

    # fence_cut and its inverse
    head_valid = register("u_loader.head_valid_q")
    header_value = state("u_loader.head_valid_q") & state("u_loader.head_sob_q")
    same, inverse = simulation.find(header_value)
    if any(simulation.drivers.get(net) for net in same):
        header = patch.anchor("header_beat", header_value, patch.where(head_valid))
    else:
        gate = patch.take("nor2", patch.where(head_valid), "header_beat")
        header = patch.new_net("header_beat")
        patch.connect(gate, "A", pin_net(head_valid, "QN"))
        patch.connect(gate, "B", pin_net(register("u_loader.head_sob_q"), "QN"))
        patch.connect(gate, "Y", header)
    # The cut's OR terms sit ahead of registers with a synchronous reset,
    # so the header that makes the cut is held off by rst, by the header
    # registers, and the AND2 of the bank's island drives the cut's wires
    not_reset = patch.anchor("~rst", rst, patch.where(head_valid), polarity=False)
    gate, (first, second) = patch.take_and(patch.where(head_valid), "header_beat out of reset")
    header_run = patch.new_net("header_beat_run")
    patch.connect(gate, first, header)
    patch.connect(gate, second, not_reset)
    patch.connect(gate, "Y", header_run)
    gate = patch.take("and2", shadow_island, "fence_cut")
    cut_run = patch.new_net("fence_cut_run")
    patch.connect(gate, "A", header_run)
    patch.connect(gate, "B", hit)
    patch.connect(gate, "Y", cut_run)
    gate = patch.take("nand2", shadow_island, "fence_cut, inverted")
    cut_not = patch.new_net("fence_cut_n")
    patch.connect(gate, "A", header)
    patch.connect(gate, "B", hit)
    patch.connect(gate, "Y", cut_not)

    # loader_enable, low-active like the shadow register's QN
    enable_reg = register("u_regs.shadow_q[0]")
    enable_not = pin_net(enable_reg, "QN")
    enable_loads = [patch.where(inst) for inst, pin in simulation.loads.get(enable_not, []) if pin != "SI"]
    gate = patch.take("or2", patch.centre(enable_loads), "loader_enable")
    loader_enable_not = patch.new_net("loader_enable_n")
    patch.connect(gate, "A", enable_not)
    patch.connect(gate, "B", hit)
    patch.connect(gate, "Y", loader_enable_not)

    def move_loads(net):
        """Every load of net but the scan path moves to loader_enable_n."""
        scan = patch.scan_load(net)
        for inst, pin in list(simulation.loads.get(net, [])):
            if scan is not None and (inst, pin) == scan:
                if pin != "SI":
                    move_loads(instances[inst][1]["Y"])
                continue
            patch.connect(inst, pin, loader_enable_not)

    move_loads(enable_not)

    # in_block_q falls on the cut
    old = pin_net(in_block, "D")
    gate, (first, second) = patch.take_and(patch.where(in_block), "in_block_q cut")
    net = patch.new_net("in_block_d")
    patch.connect(gate, first, old)
    patch.connect(gate, second, cut_not)
    patch.connect(gate, "Y", net)
    patch.connect(in_block, "D", net)

    ctrl_true = []
    hold_true = []
    for lane in range(LANES):
        for source, nets, flop, name in ((ctrl_not, ctrl_true, ctrl_flops[lane], "fence_q"),
                                         (hold_not, hold_true, hold_flops[lane], "fence_hold_q")):
            gate = patch.take("inv", patch.where(flop), f"{name}[{lane}] true output")
            net = patch.new_net(f"{name}_{lane}")
            patch.connect(gate, "A", source[lane])
            patch.connect(gate, "Y", net)
            nets.append(net)

    # Shadow: the held value unless rst, on the shadow gate's clock. NOR2
    # of rst and the hold bank's QN where the bank's island has one, else an
    # AND of ~rst and the hold bank's true output.
    core_reset = patch.anchor("rst", rst, shadow_island)
    core_run = None
    for lane in range(LANES):
        net = patch.new_net(f"fence_shadow_d_{lane}")
        nors = [name for name in patch.free.get("nor2", [])
                if patch.distance(patch.where(name), shadow_island) < 10.0]
        if nors:
            gate = patch.take("nor2", patch.where(shadow_flops[lane]), f"fence_shadow_q[{lane}] data")
            patch.connect(gate, "A", core_reset)
            patch.connect(gate, "B", hold_not[lane])
        else:
            if core_run is None:
                core_run = patch.anchor("~rst", rst, shadow_island, polarity=False)
            gate, (first, second) = patch.take_and(patch.where(shadow_flops[lane]), f"fence_shadow_q[{lane}] data")
            patch.connect(gate, first, core_run)
            patch.connect(gate, second, hold_true[lane])
        patch.connect(gate, "Y", net)
        patch.connect(shadow_flops[lane], "D", net)

    # ------------------------------------------------------------------------
    # Loader: a fenced lane is never free
    # ------------------------------------------------------------------------
    for lane in range(LANES):
        free = register(f"u_loader.free_q[{lane}]")
        old = pin_net(free, "D")
        gate, (first, second) = patch.take_and(patch.where(free), f"free_q[{lane}] fence mask")
        net = patch.new_net(f"free_d_{lane}")
        patch.connect(gate, first, old)
        patch.connect(gate, second, shadow_not[lane])
        patch.connect(gate, "Y", net)
        patch.connect(free, "D", net)

    # CTRL: pwdata[4 + lane] unless prst, on the CTRL gate's clock
    # pwdata[7:4] were unread, so no port buffer stands behind them yet
    for lane in range(LANES):
        port_buffer = patch.take("buf", near_ctrl, f"pwdata[{4 + lane}] port buffer")
        data = patch.new_net(f"pwdata_{4 + lane}")
        patch.connect(port_buffer, "A", f"pwdata[{4 + lane}]")
        patch.connect(port_buffer, "Y", data)
        gate = patch.take("and2", near_ctrl, f"fence_q[{lane}] data")
        net = patch.new_net(f"fence_d_{lane}")
        patch.connect(gate, "A", data)
        patch.connect(gate, "B", not_prst)
        patch.connect(gate, "Y", net)
        patch.connect(ctrl_flops[lane], "D", net)

    # Transfer source: CTRL at transfer_start, else held, 0 under prst
    start_gate = patch.take("and2", near_hold, "start&~prst")
    start_net = patch.new_net("hold_load")
    patch.connect(start_gate, "A", start_or_prst)
    patch.connect(start_gate, "B", not_prst)
    patch.connect(start_gate, "Y", start_net)
    for lane in range(LANES):
        gate = patch.take("ao22", patch.where(hold_flops[lane]), f"fence_hold_q[{lane}] data")
        net = patch.new_net(f"fence_hold_d_{lane}")
        patch.connect(gate, "A1", start_net)
        patch.connect(gate, "A2", ctrl_true[lane])
        patch.connect(gate, "B1", hold_keep)
        patch.connect(gate, "B2", hold_true[lane])
        patch.connect(gate, "Y", net)
        patch.connect(hold_flops[lane], "D", net)

    # ------------------------------------------------------------------------
    # Read-back: CTRL reads give LANE_FENCE in bits 4 and up
    # ------------------------------------------------------------------------
    read_gate = patch.take("nand2", near_ctrl, "CTRL read select")
    read_not = patch.new_net("ctrl_read_n")
    patch.connect(read_gate, "A", read_start)
    patch.connect(read_gate, "B", decode)
    patch.connect(read_gate, "Y", read_not)
    select_gate = patch.take("nor2", near_ctrl, "CTRL read, no write")
    select = patch.new_net("ctrl_read")
    patch.connect(select_gate, "A", read_not)
    patch.connect(select_gate, "B", write)
    patch.connect(select_gate, "Y", select)
    for lane in range(LANES):
        data = register(f"u_regs.prdata_q[{4 + lane}]")
        old = pin_net(data, "D")
        gate = patch.take("ao21", patch.where(data), f"prdata_q[{4 + lane}] fence term")
        net = patch.new_net(f"prdata_d_{4 + lane}")
        patch.connect(gate, "A1", select)
        patch.connect(gate, "A2", ctrl_true[lane])
        patch.connect(gate, "B", old)
        patch.connect(gate, "Y", net)
        patch.connect(data, "D", net)

    # ------------------------------------------------------------------------
    # Loader: a header that cuts a block in a fenced lane (continued)
    # ------------------------------------------------------------------------
    # load_done_q[lane] on the cut, and one sync error
    for lane in range(LANES):
        done = done_regs[lane]
        old = pin_net(done, "D")
        lane_true = true_value(f"lane_q[{lane}]", f"u_loader.lane_q[{lane}]", patch.where(done))
        gate = patch.take("ao21", patch.where(done), f"load_done_q[{lane}] cut")
        net = patch.new_net(f"load_done_d_{lane}")
        patch.connect(gate, "A1", cut_run)
        patch.connect(gate, "A2", lane_true)
        patch.connect(gate, "B", old)
        patch.connect(gate, "Y", net)
        patch.connect(done, "D", net)
    errors = register("u_loader.count_sync_error_q")
    old = pin_net(errors, "D")
    gate = patch.take("ao21", patch.where(errors), "count_sync_error_q cut")
    net = patch.new_net("count_sync_error_d")
    patch.connect(gate, "A1", cut_run)
    patch.connect(gate, "A2", cut_run)
    patch.connect(gate, "B", old)
    patch.connect(gate, "Y", net)
    patch.connect(errors, "D", net)

    # ------------------------------------------------------------------------
    # Lanes: a load done with no word frees its buffer
    # ------------------------------------------------------------------------
    for lane in range(LANES):
        prefix = f"g_lane[{lane}].u_lane"
        fill = register(f"{prefix}.fill_buf")
        near_lane = patch.where(fill)
        done_not = patch.anchor(f"~load_done[{lane}]", state(f"u_loader.load_done_q[{lane}]"), near_lane,
                                polarity=False)
        write = true_value(f"load_we[{lane}]", f"u_loader.load_we_q[{lane}]", near_lane)
        gate = patch.take("nor2", near_lane, f"lane {lane} cut load")
        cut_load = patch.new_net(f"cut_load_{lane}")
        patch.connect(gate, "A", done_not)
        patch.connect(gate, "B", write)
        patch.connect(gate, "Y", cut_load)
        fill_true = true_value(f"fill_buf[{lane}]", f"{prefix}.fill_buf", near_lane)
        for buffer, select in ((0, pin_net(fill, "QN")), (1, fill_true)):
            gate = patch.take("nand2", near_lane, f"lane {lane} buffer {buffer} kept")
            keep = patch.new_net(f"buffer_keep_{lane}_{buffer}")
            patch.connect(gate, "A", cut_load)
            patch.connect(gate, "B", select)
            patch.connect(gate, "Y", keep)
            for bit in range(2):
                flop = register(f"{prefix}.buffer_state[{buffer}][{bit}]")
                old = pin_net(flop, "D")
                gate, (first, second) = patch.take_and(patch.where(flop), f"lane {lane} buffer_state[{buffer}][{bit}]")
                net = patch.new_net(f"buffer_state_d_{lane}_{buffer}_{bit}")
                patch.connect(gate, first, old)
                patch.connect(gate, second, keep)
                patch.connect(gate, "Y", net)
                patch.connect(flop, "D", net)

    # ------------------------------------------------------------------------
    # Scan: each bank joins the chain after its analog register
    # ------------------------------------------------------------------------
    for flops, analog in ((ctrl_flops, ctrl_0), (hold_flops, hold_0), (shadow_flops, shadow_0)):
        patch.stitch(analog, flops)

    # The chain leaves the shadow bank through a spare buffer beside it: the
    # last flip-flop's QN also starts fence_hit, and the wire back to the
    # chain slowed that edge (182 ps, 282 ps of slew at SS in the flow's
    # report) without it.
    last = shadow_flops[-1]
    chain_load = patch.scan_load(pin_net(shadow_0, "QN"))
    gate = patch.take("buf", patch.where(last), "shadow bank scan output")
    chain_out = patch.new_net("fence_shadow_scan_out")
    patch.connect(gate, "A", patch.pin_nets[(last, "QN")])
    patch.connect(gate, "Y", chain_out)
    patch.connect(chain_load[0], chain_load[1], chain_out)

    # The shadow bank is clocked through two buffers, later than the shadow
    # register that feeds its first scan input, so that input takes the two
    # hold delay cells of its island (-6.9 ps estimated without them in the
    # second layout).
    first = shadow_flops[0]
    net = patch.pin_nets[(first, "SI")]
    for step in range(2):
        pad = patch.take("hb1", patch.where(first), f"fence_shadow_q[0] scan hold {step}")
        out = patch.new_net(f"fence_shadow_si_{step}")
        patch.connect(pad, "A", net)
        patch.connect(pad, "Y", out)
        net = out
    patch.connect(first, "SI", net)

