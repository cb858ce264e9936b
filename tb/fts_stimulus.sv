package fts_stimulus;

  import fts_reference::*;

  // set by the runs that want long carries, so that the other runs keep their sequences
  bit field_runs = 0;

  // with a steady stamp the residence is known, so fields can be aimed at long carry chains
  bit        field_aim = 0;
  bit [63:0] field_target = '0;

  // share of frames whose addresses hold an EtherType or TPID value at the offsets where the parser
  // looks for one in later blocks, so that a parse that counts blocks wrongly takes them for real
  int address_alias_percent = 0;

  function automatic int alias_value();
    case ($urandom_range(3))
      0: return 'h8100;
      1: return 'h88A8;
      default: return 'h88F7;
    endcase
  endfunction

  class frame_spec;
    int        tags;
    int        tpid [3];
    int        ether_type;
    int        message_type;
    int        length;
    int        error_block;
    bit [63:0] correction_field;
    int        destination_alias;
    int        source_alias;
    bit [31:0] fcs;

    // a run of ones or zeros in the low bits gives long carries in the field add
    function new(int tag_count = 0, int type_value = 'h88F7, int message = 0, int bytes = 90);
      bit [63:0] run;
      tags = tag_count;
      for (int i = 0; i < 3; i++) begin
        tpid[i] = ($urandom_range(1) == 1) ? 'h88A8 : 'h8100;
      end
      ether_type = type_value;
      message_type = message;
      length = bytes;
      error_block = 0;
      correction_field = {$urandom, $urandom};
      destination_alias = -1;
      source_alias = -1;
      if (address_alias_percent > 0 && $urandom_range(99) < address_alias_percent) begin
        destination_alias = alias_value();
        source_alias = ($urandom_range(1) == 1) ? alias_value() : -1;
      end
      if (field_aim) begin
        run = {64{1'b1}} >> $urandom_range(63);
        run = run << $urandom_range(63);
        correction_field = (~field_target & run) | (correction_field & ~run);
      end else if (field_runs) begin
        run = {64{1'b1}} >> $urandom_range(63);
        case ($urandom_range(3))
          1: correction_field = correction_field | run;
          2: correction_field = correction_field & ~run;
          default: ;
        endcase
      end
    endfunction
  endclass

  // frame bytes with a correct fcs, cut into blocks behind a start block
  function automatic void build_frame(frame_spec spec, ref bit [65:0] blocks [$]);
    octet_t bytes [$];
    octet_t chunk [8];
    bit [31:0] fcs;
    int position;
    int full_blocks;
    int tail;
    for (int i = 0; i < 12; i++) begin
      bytes.push_back($urandom);
    end

    // destination bytes 4 and 5 and source bytes 2 and 3, each followed by an event message type nibble
    if (spec.destination_alias >= 0) begin
      bytes[4] = spec.destination_alias >> 8;
      bytes[5] = spec.destination_alias;
      bytes[6] = bytes[6] & 8'hF3;
    end
    if (spec.source_alias >= 0) begin
      bytes[8] = spec.source_alias >> 8;
      bytes[9] = spec.source_alias;
      bytes[10] = bytes[10] & 8'hF3;
    end
    for (int t = 0; t < spec.tags; t++) begin
      bytes.push_back(spec.tpid[t] >> 8);
      bytes.push_back(spec.tpid[t]);
      bytes.push_back($urandom);
      bytes.push_back($urandom);
    end
    bytes.push_back(spec.ether_type >> 8);
    bytes.push_back(spec.ether_type);
    bytes.push_back({4'($urandom_range(15)), 4'(spec.message_type)});
    bytes.push_back(8'h02);
    for (int i = 0; i < 6; i++) begin
      bytes.push_back($urandom);
    end
    for (int i = 0; i < 8; i++) begin
      bytes.push_back(spec.correction_field[8 * (7 - i) +: 8]);
    end
    while (bytes.size() < spec.length - 4) begin
      bytes.push_back($urandom);
    end
    while (bytes.size() > spec.length - 4) begin
      void'(bytes.pop_back());
    end
    fcs = crc32(bytes, bytes.size());
    spec.fcs = fcs;
    for (int i = 0; i < 4; i++) begin
      bytes.push_back(fcs[8 * i +: 8]);
    end

    chunk = '{8'h78, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    blocks.push_back(make_block(1, chunk));
    full_blocks = spec.length / 8;
    tail = spec.length % 8;
    position = 0;
    for (int b = 1; b <= full_blocks; b++) begin
      for (int i = 0; i < 8; i++) begin
        chunk[i] = bytes[position + i];
      end
      position += 8;
      blocks.push_back((b == spec.error_block) ? error_block() : make_block(0, chunk));
    end
    chunk[0] = terminate_type(tail);
    for (int i = 1; i < 8; i++) begin
      chunk[i] = (i <= tail) ? bytes[position + i - 1] : 8'h00;
    end
    blocks.push_back(make_block(1, chunk));
  endfunction

  // the block sequence of one client
  class client_stream;
    bit [65:0] pending [$];
    frame_spec plan [$];
    bit        quiet;
    int        random_percent;
    int        ptp_percent;
    int        frames_sent;
    int        ptp_sent;
    bit        current_ptp;
    bit        keep_sent;
    frame_spec sent [$];
    frame_spec current;

    function new();
      quiet = 0;
      random_percent = 0;
      ptp_percent = 50;
      frames_sent = 0;
      ptp_sent = 0;
      current_ptp = 0;
      keep_sent = 0;
    endfunction

    function frame_spec random_frame();
      frame_spec spec;
      int choice;
      choice = $urandom_range(99);
      if (choice < ptp_percent) begin
        spec = new($urandom_range(2), 'h88F7, $urandom_range(3), $urandom_range(60, 140));
      end else if (choice < ptp_percent + 10) begin
        spec = new($urandom_range(2), 'h88F7, $urandom_range(8, 13), $urandom_range(60, 140));
      end else begin
        spec = new($urandom_range(1), 'h0800, 0, $urandom_range(64, 200));
      end
      return spec;
    endfunction

    function void push(frame_spec spec);
      build_frame(spec, pending);
      frames_sent++;
      if (keep_sent) begin
        sent.push_back(spec);
      end
      current = spec;
      current_ptp = spec.ether_type == 'h88F7;
      if (spec.ether_type == 'h88F7) begin
        ptp_sent++;
      end
    endfunction

    function bit [65:0] next();
      if (pending.size() == 0 && !quiet) begin
        if (plan.size() > 0) begin
          push(plan.pop_front());
        end else if (random_percent > 0 && $urandom_range(99) < random_percent) begin
          push(random_frame());
        end
      end
      if (pending.size() == 0) begin
        return idle_block();
      end
      return pending.pop_front();
    endfunction

    function bit between_frames();
      return pending.size() == 0;
    endfunction

    // index of the next block
    function int next_index();
      if (pending.size() == 0) begin
        return -1;
      end
      return 2 + current.length / 8 - pending.size();
    endfunction
  endclass

endpackage
