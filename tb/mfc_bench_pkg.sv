// ----------------------------------------------------------------------------
// mfc_bench_pkg.sv : stimulus queues and ring master bookkeeping
// ----------------------------------------------------------------------------
package mfc_bench_pkg;

  import mfc_pkg::*;
  import mfc_reference_pkg::TUPLES;

  localparam int NO_NODE = TUPLES + 1;

  // ==========================================================================
  // Keys and commands waiting to be offered
  // ==========================================================================

  typedef struct packed {
    logic [255:0] key;
    logic [15:0]  tag;
  } key_item_t;

  typedef struct packed {
    logic [1:0]   op;
    logic [2:0]   tuple_index;
    logic [7:0]   priority_value;
    logic [22:0]  action;
    logic [255:0] key;
  } command_item_t;

  class stimulus;

    key_item_t     keys [$];
    command_item_t commands [$];
    logic [15:0]   next_tag;

    function void send_key(input logic [255:0] key);
      key_item_t item;
      item.key = key;
      item.tag = next_tag;
      next_tag++;
      keys.push_back(item);
    endfunction

    function void send_tagged_key(input logic [255:0] key, input logic [15:0] tag);
      key_item_t item;
      item.key = key;
      item.tag = tag;
      keys.push_back(item);
    endfunction

    function void send_command(input logic [1:0] op, input int tuple_index, input logic [255:0] key,
                               input logic [7:0] priority_value, input logic [22:0] action);
      command_item_t item;
      item.op             = op;
      item.tuple_index    = 3'(tuple_index);
      item.priority_value = priority_value;
      item.action         = action;
      item.key            = key;
      commands.push_back(item);
    endfunction

  endclass : stimulus

  // ==========================================================================
  // Ring transfers
  // ==========================================================================

  // Node 0 is the top, 1 to TUPLES the tuples, NO_NODE an address without one
  function automatic int node_of(input logic [15:0] address);
    /*verilator no_inline_task*/
    if (address[15:12] == RING_CLASS_TOP && address[11:8] == 4'd0)
      return 0;
    if (address[15:12] == RING_CLASS_TUPLE && address[11:8] < 4'(TUPLES))
      return 1 + int'(address[11:8]);
    return NO_NODE;
  endfunction

  typedef struct packed {
    logic [1:0]  op;
    logic [15:0] address;
    logic [31:0] data;
    int          node;
    int          passes;
    logic        done;
    logic        obeys_rules;
    logic        crossed_ring_reset;
    logic        crossed_clk_reset;
    logic [31:0] read_data;
    longint      first_clk;
    longint      first_ring;
    longint      done_ring;
  } ring_request_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  op;
    logic [15:0] address;
    logic [31:0] data;
    int          id;
  } ring_beat_t;

  class ring_master;

    ring_request_t requests [$];
    int            outstanding [$];
    int            waiting [$];
    int            resend [$];
    int            burst [$];
    int            node_busy [NO_NODE + 1];

    function new();
      foreach (node_busy[n])
        node_busy[n] = -1;
    endfunction

    // Rules of the master: resend until done, one transfer at a time to a
    // node. A burst is sent back to back with the second rule set aside.
    function int post(input logic [1:0] op, input logic [15:0] address, input logic [31:0] data,
                      input logic obeys_rules, input logic in_burst);
      ring_request_t request;
      int            id;
      id                         = requests.size();
      request                    = '0;
      request.op                 = op;
      request.address            = address;
      request.data               = data;
      request.node               = node_of(address);
      request.obeys_rules        = obeys_rules;
      request.first_clk          = -1;
      request.first_ring         = -1;
      request.done_ring          = -1;
      requests.push_back(request);
      outstanding.push_back(id);
      if (in_burst)
        burst.push_back(id);
      else
        waiting.push_back(id);
      return id;
    endfunction

    function int choose();
      int id;
      id = -1;
      if (burst.size() > 0) begin
        id = burst.pop_front();
      end else if (resend.size() > 0) begin
        id = resend.pop_front();
      end else begin
        foreach (waiting[i]) begin
          int node;
          node = requests[waiting[i]].node;
          if (node == NO_NODE || !requests[waiting[i]].obeys_rules || node_busy[node] < 0) begin
            id = waiting[i];
            waiting.delete(i);
            break;
          end
        end
      end
      if (id >= 0 && requests[id].obeys_rules && requests[id].node != NO_NODE)
        node_busy[requests[id].node] = id;
      return id;
    endfunction

    function void finish(input int id, input longint ring_edge);
      requests[id].done      = 1'b1;
      requests[id].done_ring = ring_edge;
      if (requests[id].obeys_rules && node_busy[requests[id].node] == id)
        node_busy[requests[id].node] = -1;
      foreach (outstanding[i])
        if (outstanding[i] == id) begin
          outstanding.delete(i);
          break;
        end
    endfunction

    function void note_reset(input logic clk_side);
      foreach (outstanding[i]) begin
        requests[outstanding[i]].crossed_ring_reset = 1'b1;
        if (clk_side)
          requests[outstanding[i]].crossed_clk_reset = 1'b1;
      end
    endfunction

    function logic idle();
      return outstanding.size() == 0;
    endfunction

  endclass : ring_master

endpackage : mfc_bench_pkg
