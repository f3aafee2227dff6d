// Reference model alone: reads timed around the last PROGRAM beat of a merge through the top.
module wce_model_window_test;
  import wce_model_pkg::*;

  localparam logic [31:0] UNIT        = 32'h0000_0000;  // hashes to slice 0, which has no program stage
  localparam int          READ_OFFSET = 3;
  localparam longint      COMMAND_EDGE = 900;
  localparam longint      LAST_EDGE    = COMMAND_EDGE + UNIT_WORDS;

  int failures;

  // One merge of a full unit, and one read of it accepted `offset` edges after the last PROGRAM
  // beat (negative: before it), answered as a hit or a miss. Returns the model's first complaint.
  function automatic string timed_read(int offset, bit hit);
    wce_top_model   model;
    wce_slice_model slice;
    wce_version     versions[SECTORS];
    longint         accept_edge;
    longint         edge_now;
    logic [63:0]    command;
    logic [127:0]   data;
    string          error;

    model       = new();
    slice       = model.slices[unit_hash(UNIT)];
    accept_edge = LAST_EDGE + offset;

    // eight sectors, then a flush
    for (int k = 0; k < SECTORS; k++) begin
      versions[k] = model.host_header(UNIT, k, 10 + 40 * k);
      model.host_last(10 + 40 * k + 32);
    end
    slice.flush(400);

    // PROGRAM of the unit with no fill, and the read at its edge
    command = {15'd0, 1'b1, 8'h00, 8'h00, UNIT};
    for (edge_now = 400; edge_now <= LAST_EDGE; edge_now++) begin
      // the bench takes channel beats before read requests at each edge
      error = "";
      if (edge_now == COMMAND_EDGE) begin
        error = slice.prog_beat(edge_now, command, 1'b1, 1'b0);
      end
      if (edge_now > COMMAND_EDGE) begin
        error = slice.prog_beat(edge_now, content_word(versions[(edge_now - COMMAND_EDGE - 1) / SECTOR_WORDS].content,
                                                       int'((edge_now - COMMAND_EDGE - 1) % SECTOR_WORDS)),
                                1'b0, edge_now == LAST_EDGE);
      end
      if (error == "" && edge_now == accept_edge) begin
        model.read_accept(UNIT, READ_OFFSET, 8'd7, edge_now);
      end
      if (error == "") begin
        error = slice.tick(edge_now, 1'b0, 0, 1'b1);
      end
      if (error != "") begin
        return {"setup: ", error};
      end
    end
    if (accept_edge > LAST_EDGE) begin
      model.read_accept(UNIT, READ_OFFSET, 8'd7, accept_edge);
    end

    // response, from the 11th edge after the acceptance
    edge_now = (accept_edge > LAST_EDGE ? accept_edge : LAST_EDGE) + 11;
    if (!hit) begin
      return model.read_beat(edge_now, 128'd0, 8'd7, 1'b0, 1'b1);
    end
    for (int beat = 0; beat < SECTOR_WORDS / 2; beat++) begin
      data  = {content_word(versions[READ_OFFSET].content, 2 * beat + 1),
               content_word(versions[READ_OFFSET].content, 2 * beat)};
      error = model.read_beat(edge_now + beat, data, 8'd7, 1'b1, beat == SECTOR_WORDS / 2 - 1);
      if (error != "") begin
        return error;
      end
    end
    return "";
  endfunction

  task automatic expect_outcome(int offset, bit hit, bit allowed);
    string error;
    string kind;
    string verdict;
    kind    = hit ? "hit" : "miss";
    error   = timed_read(offset, hit);
    verdict = (error == "") ? "accepted" : {"rejected (", error, ")"};
    $display("read accepted %0d edges after the last PROGRAM beat, %s: %s", offset, kind, verdict);
    if ((error == "") != allowed || error.substr(0, 5) == "setup:") begin
      $display("MODEL TEST FAIL: the %s should be %s", kind, allowed ? "accepted" : "rejected");
      failures++;
    end
  endtask

  // Interface, Ordering rules: hit up to three edges before the beat, order free from two
  // before to one after, miss from two after.
  initial begin
    failures = 0;
    expect_outcome(-3, 1'b1, 1'b1);
    expect_outcome(-3, 1'b0, 1'b0);
    expect_outcome(-2, 1'b0, 1'b1);
    expect_outcome(-2, 1'b1, 1'b1);
    expect_outcome(0, 1'b1, 1'b1);
    expect_outcome(0, 1'b0, 1'b1);
    expect_outcome(1, 1'b1, 1'b1);
    expect_outcome(1, 1'b0, 1'b1);
    expect_outcome(2, 1'b1, 1'b0);
    expect_outcome(2, 1'b0, 1'b1);
    if (failures != 0) begin
      $fatal(1, "MODEL TEST FAIL: %0d outcomes judged wrongly", failures);
    end
    $display("MODEL TEST PASS");
    $finish;
  end

endmodule
