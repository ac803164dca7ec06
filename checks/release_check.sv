// Holds the window bank's release report against the words that its roles have still to read.
module release_check (
  input logic            clk,
  input logic            rst_core_n,
  input logic            flush,
  input logic [1:0]      armed,
  input logic [1:0]      pending,
  input logic [1:0][3:0] sweep,
  input logic [1:0][3:0] line,
  input logic [1:0][8:0] word,
  input logic            port_read,       // port registers hold a read
  input logic            port_side,       // of the side role
  input logic [10:0]     release_pos
);

  // A failing run reports the first few failures of each bank, and every failure is counted.
  localparam int REPORTED = 4;

  int          report_failures;
  int          copy_failures;

  initial begin
    report_failures = 0;
    copy_failures = 0;
  end

  // LOADER'S COPY
  // The top keeps the lowest report in two register stages that a train start clears, so in each
  // cycle the loader acts on this bank's report of two cycles before.
  logic [10:0] copy_pair;
  logic [10:0] copy_loader;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      copy_pair <= 11'd0;
      copy_loader <= 11'd0;
    end else begin
      copy_pair <= flush ? 11'd0 : release_pos;
      copy_loader <= flush ? 11'd0 : copy_pair;
    end
  end

  // WORDS LEFT TO READ
  // An armed role still reads its next word, or word 0 while its next word lies below the line.
  // A read in the port registers leaves the macro only at the edge that ends the cycle, and its
  // word is one below the role's next word.
  // Only a line below the role's own sweep is checked. The slot of a line at or above the sweep
  // takes a line that waits for the next sweep to start, and that sweep cannot start while the
  // role has words left, because the bank's limit does not cover the sweep's last cell until then.
  for (genvar r = 0; r < 2; r++) begin : g_role
    logic        port_word;
    logic        exposed;
    logic        reading;
    logic [6:0]  lowest;
    logic [10:0] position;

    assign port_word = port_read && (port_side == 1'(r));
    assign exposed = armed[r] && (line[r] == sweep[r] - 4'd1);
    assign reading = exposed && (port_word || (pending[r] && (word[r][8] || !word[r][7])));
    assign lowest = port_word ? 7'(word[r] - 9'd1) : (word[r][8] ? 7'd0 : word[r][6:0]);
    assign position = {line[r], lowest};

    release_covers_reads : assert property (@(posedge clk) disable iff (!rst_core_n)
      reading |-> (11'(position - release_pos) < 11'd1024))
    else begin
      report_failures++;
      if (report_failures <= REPORTED) begin
        $error("release %h passes role %0d at %h", $sampled(release_pos), r, $sampled(position));
      end
    end

    loader_copy_covers_reads : assert property (@(posedge clk) disable iff (!rst_core_n)
      reading |-> (11'(position - copy_loader) < 11'd1024))
    else begin
      copy_failures++;
      if (copy_failures <= REPORTED) begin
        $error("loader's copy %h of the release passes role %0d at %h", $sampled(copy_loader), r,
          $sampled(position));
      end
    end
  end

  // REPORT
  final begin
    $display("RELEASE_CHECK %m release_covers_reads %0d loader_copy_covers_reads %0d", report_failures,
      copy_failures);
  end

endmodule

bind vfb_bank release_check u_release_check (
  .clk        (clk),
  .rst_core_n (rst_core_n),
  .flush      (flush),
  .armed      (role_armed),
  .pending    (role_pending),
  .sweep      (role_sweep),
  .line       (role_line),
  .word       (role_word),
  .port_read  (fetch_valid[1] & ~fetch_zero[1]),
  .port_side  (fetch_side[1]),
  .release_pos(release_pos)
);
