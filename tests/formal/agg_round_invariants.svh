  logic            duplicate;
  logic [6:0]      valid;
  logic [6:0][9:0] node;

  assign valid = dut.stage_valid;
  assign node = dut.stage_node;

  always_comb begin
    duplicate = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        if (dut.u_buffer.entry_valid[i] && dut.u_buffer.entry_valid[j]
            && dut.u_buffer.entry_tag[i] == dut.u_buffer.entry_tag[j]) begin
          duplicate = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (age >= 2'd2) begin
      assert (dut.u_control.free_entries >= dut.u_control.edges_in_flight);
      assert (!duplicate);

      // stage order
      assert (!(valid[4] && valid[5] && node[4] == node[5]));
      assert (!(valid[5] && valid[6] && node[5] == node[6]));
      if (valid[3] && valid[4] && node[3] == node[4]) begin
        assert (dut.u_control.p3_wait);
      end
      for (int t = 2; t < 7; t++) begin
        if (valid[1] && dut.u_control.p1_first && valid[t]) begin
          assert (node[t] != node[1]);
        end
      end
      for (int t = 3; t < 7; t++) begin
        if (valid[2] && dut.u_control.p2_first && valid[t]) begin
          assert (node[t] != node[2]);
        end
      end
      for (int t = 4; t < 7; t++) begin
        if (valid[3] && dut.u_control.p3_first && valid[t]) begin
          assert (node[t] != node[3]);
        end
      end

      // input FIFO
      assert (dut.u_fifo.read_pointer < 3'd5);
      assert (dut.u_fifo.write_pointer < 3'd5);
      assert (dut.u_fifo.stored <= 3'd5);
      assert (dut.u_fifo.write_pointer == 3'((dut.u_fifo.read_pointer + dut.u_fifo.stored) % 5));
      assert (dut.u_fifo.held || dut.u_fifo.stored == 3'd0);
      if (released >= 2'd2) begin
        assert (credits <= 4'd6);
        assert (4'd6 - credits == 4'(dut.in_valid) + 4'(dut.u_fifo.held) + 4'(dut.u_fifo.stored) + 4'(edge_credit));
      end

      // first edges in the FIFO
      if (dut.u_fifo.held && dut.u_fifo.held_word[90]) begin
        for (int t = 1; t < 7; t++) begin
          if (valid[t]) begin
            assert (node[t] != dut.u_fifo.held_word[89:80]);
          end
        end
      end
      for (int j = 0; j < 5; j++) begin
        if (3'(j) < dut.u_fifo.stored && dut.u_fifo.slot[slot_index[j]][90]) begin
          for (int t = 1; t < 7; t++) begin
            if (valid[t]) begin
              assert (node[t] != dut.u_fifo.slot[slot_index[j]][89:80]);
            end
          end
          if (dut.u_fifo.held) begin
            assert (dut.u_fifo.held_word[89:80] != dut.u_fifo.slot[slot_index[j]][89:80]);
          end
          for (int k = 0; k < j; k++) begin
            assert (dut.u_fifo.slot[slot_index[k]][89:80] != dut.u_fifo.slot[slot_index[j]][89:80]);
          end
        end
      end
      if (dut.in_valid && dut.in_first) begin
        for (int t = 1; t < 7; t++) begin
          if (valid[t]) begin
            assert (node[t] != dut.in_node);
          end
        end
        if (dut.u_fifo.held) begin
          assert (dut.u_fifo.held_word[89:80] != dut.in_node);
        end
        for (int k = 0; k < 5; k++) begin
          if (3'(k) < dut.u_fifo.stored) begin
            assert (dut.u_fifo.slot[slot_index[k]][89:80] != dut.in_node);
          end
        end
      end
    end
  end
