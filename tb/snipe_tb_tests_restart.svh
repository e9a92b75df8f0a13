// Handshakes across a pclk restart

  // The pclk side leaves a short reset still holding the request of a
  // command from before it. When pclk stops right after the release, the
  // fall of that request has not reached it, and the sequencer sees the pclk
  // domain ready again and issues the next command while pclk is stopped.
  // Once pclk runs, busy must clear and that command must be applied or
  // dropped with CMD_OVERRUN. The pulse is placed after the first command
  // has been applied, while its request is still high.
  task automatic command_after_pclk_restart();
    localparam logic [7:0] START = 8'hB0;
    localparam real LIMIT_NS = 2000.0;
    program_image p = new();
    logic [31:0] status;
    logic [31:0] data;
    int attempts;
    int applied_count;
    int overrun_count;
    int busy_count;

    // Commands cut by a reset are not followed by the transmit checker
    tx.enabled = 0;
    partner.stop_lanes();
    dll_tx_enable = 0;

    // LINK_STATUS 5, then LINK_STATUS 3 once the pclk view has fallen and risen
    p.origin(START);
    void'(p.add(mw_cmd(CMD_LINK_STATUS, 16'h0000, 16'h0, 8'h05)));
    void'(p.add(mw_wait(COND_PCLK_READY, 1)));
    void'(p.add(mw_wait(COND_PCLK_READY, 0)));
    void'(p.command(CMD_LINK_STATUS, 16'h0000, 16'h0, 8'h03));
    void'(p.add(mw_halt(START)));
    port.load_program(p);
    wait_pclk(10);

    attempts = 0;
    applied_count = 0;
    overrun_count = 0;
    busy_count = 0;
    for (int edges = 2; edges <= 6; edges++) begin
      for (int step = 0; step < 14; step++) begin
        real offset;
        real pause;
        real restarted;
        int cycles;
        bit applied;
        bit overrun;
        bit busy;

        offset = 0.1 + 0.6 * step;
        pause = 20.0 + 15.0 * ((edges + step) % 4);

        // The apply can come before the SEQ_CTRL write is answered, so
        // dll_link_rate is watched while the write is in flight.
        fork
          port.start_program(START);
        join_none
        for (cycles = 0; cycles < 400 && dll_link_rate !== 2'd2; cycles++) @(dll_link_rate or posedge pclk);
        check(dll_link_rate === 2'd2, $sformatf("pclk_reset: LINK_STATUS 5 not applied before the pclk reset (pclk stop %0d edges, offset %0.1f ns)",
                                                edges, offset));

        // short reset, stop, restart
        #(offset);
        pclk_rst_n = 1'b0;
        #0.05;
        pclk_rst_n = 1'b1;
        repeat (edges) @(posedge pclk);
        stop_pclk();
        #(pause);
        start_pclk();
        restarted = $realtime;

        do port.read_ok(REG_SEQ_STATUS, status);
        while ((status[SS_RUNNING] || status[SS_BUSY]) && $realtime - restarted < LIMIT_NS);
        attempts++;
        busy = status[SS_RUNNING] || status[SS_BUSY];
        applied = (dll_link_up === 1'b1 && dll_link_rate === 2'd1);
        overrun = status[SS_CMD_OVERRUN];

        if (busy) begin
          busy_count++;
          fail($sformatf("pclk_reset: sequencer %s %0.0f ns after pclk restarted (SEQ_STATUS %08h). pclk_rst_n pulsed %0.1f ns after LINK_STATUS 5 was applied, pclk stopped %0d edges later for %0.0f ns, LINK_STATUS 3 issued meanwhile",
                         status[SS_BUSY] ? "waits with command busy set" : "still running", $realtime - restarted, status, offset, edges, pause));

          // A seq_clk reset drops the request, so the pclk side lets go
          seq_rst_n = 1'b0;
          #4.0;
          seq_rst_n = 1'b1;
          seq_model.reset();
          for (int tries = 0; tries < 40; tries++) begin
            port.read_ok(REG_DOMAINS, data);
            if (data[0]) port.read_ok(REG_SEQ_STATUS, status);
            if (data[0] && !status[SS_BUSY]) break;
          end
        end else begin
          check(applied || overrun,
                $sformatf("pclk_reset: LINK_STATUS 3 neither applied nor dropped with CMD_OVERRUN: dll_link_up %b, dll_link_rate %0d, SEQ_STATUS %08h. pclk_rst_n pulsed %0.1f ns after LINK_STATUS 5 was applied, pclk stopped %0d edges later for %0.0f ns",
                          dll_link_up, dll_link_rate, status, offset, edges, pause));
          applied_count += applied;
          overrun_count += overrun;
        end
        port.write_ok(REG_SEQ_STATUS, 32'h0000_1600);
      end
    end
    $display("test %s: %0d commands issued with pclk stopped 2 to 6 edges after a 50 ps pclk reset, %0d applied, %0d dropped with CMD_OVERRUN, %0d left the sequencer busy",
             test_name, attempts, applied_count, overrun_count, busy_count);
    note_checked("commands issued while pclk is stopped just after a short pclk reset");
  endtask
