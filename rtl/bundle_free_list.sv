// Next-page links of the page pool and the free-page map.
module bundle_free_list (
  input  logic       clk,
  input  logic       rst_n,

  output logic       alloc_ready,   // a free page can be taken this cycle
  input  logic       alloc_valid,
  input  logic       alloc_link,    // also link the page behind link_from
  input  logic [6:0] link_from,
  output logic [6:0] alloc_page,

  input  logic       free_valid,
  input  logic [6:0] free_page,

  input  logic [6:0] query_page,
  output logic [6:0] query_next,

  output logic [7:0] free_count
);

  logic [6:0]   link [128];
  logic [127:0] page_free;
  logic         lowest_found;
  logic [6:0]   lowest_page;
  logic         candidate_valid;
  logic         allocated_last;

  // FREE PAGE PICK
  // The registered lowest free page is one cycle old, so no page is handed out in the cycle
  // after an allocation. Appends are at least two cycles apart and never wait for this.
  bundle_first_set #(
    .WIDTH (128)
  ) u_first_free (
    .bits  (page_free),
    .found (lowest_found),
    .index (lowest_page)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      alloc_page      <= 7'd0;
      allocated_last  <= 1'b0;
    end else begin
      candidate_valid <= lowest_found;
      alloc_page      <= lowest_page;
      allocated_last  <= alloc_valid;
    end
  end

  assign alloc_ready = candidate_valid && !allocated_last;

  // FREE MAP
  // A page freed and a page taken in one cycle are always different pages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_free <= '1;
    end else begin
      for (int page = 0; page < 128; page++) begin
        if (free_valid && free_page == 7'(page)) begin
          page_free[page] <= 1'b1;
        end else if (alloc_valid && alloc_page == 7'(page)) begin
          page_free[page] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 8'd128;
    end else begin
      free_count <= free_count + 8'(free_valid) - 8'(alloc_valid);
    end
  end

  // LINKS
  // A link is written when its page gets a successor and read only after that.
  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_link) begin
      link[link_from] <= alloc_page;
    end
  end

  assign query_next = link[query_page];

endmodule
