`timescale 1ns/1ps
// Reference model of the grant scheduler at its ports
package gsch_model_pkg;

  localparam int ID_COUNT = 4092;
  localparam int LIST_SIZE = 32;

  // The engine may trail the arrival port by its whole input queue (arrival
  // FIFO, boundary registers and the engine's own buffer, about 40 arrivals
  // at one per two cycles), so a descriptor may show any state of that age.
  localparam longint ENGINE_LAG = 128;

  // A descriptor leaves the port at most this many descriptors after the one
  // that was ahead of it in the engine: 16 in the grant FIFO, up to 8 on
  // their way to it, and margin.
  localparam int GRANT_DEPTH = 40;

  // Longest time from making a descriptor to its transfer with the FIFO empty
  localparam longint GRANT_PATH = 64;

  // A register change reaches the engine within 8 cycles of the response
  localparam longint CONFIG_DELAY = 10;

  // A listed message can sit ahead of a smaller one in a slice while that
  // decrease climbs, so only messages untouched for this long are counted
  // as surely ahead of a granted one.
  localparam longint CLIMB_MARGIN = 32;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef struct {
    longint time_start;
    int     remaining;
    int     total;
    int     life;
  } history_t;

  typedef struct {
    longint time_start;
    longint time_end;
    int     value;
  } setting_t;

  typedef struct {
    longint time_of;
    int     length_33rd;
  } order_event_t;

  typedef struct {
    int id;
    int offset;
    int remaining;
    int rank;
    bit last;
  } grant_t;

  // Seeded generator, so both simulators see the same stimulus
  class gsch_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  class gsch_model;

    // message table
    int       remaining [4096];
    int       total [4096];
    int       life [4096];
    longint   last_touch [4096];
    bit       ever_active [4096];
    longint   life_start [4096];
    history_t history [4096][$];
    int       active_ids [$];
    int       active_position [4096];

    // order statistics over the active remaining lengths
    int           length_count [65536];
    int           block_count [256];
    int           active_count;
    order_event_t order_log [$];
    longint       life_ends [$];

    // last descriptor of each message
    bit       granted [4096];
    int       grant_life [4096];
    int       grant_offset [4096];
    int       grant_remaining [4096];
    int       grant_rank [4096];
    longint   grant_made_after [4096];
    longint   grant_time [4096];

    // core epoch
    longint   core_reset_time;
    longint   grant_times [$];
    int       grants_seen;

    // register file
    int       degree;
    int       window;
    setting_t degree_history [$];
    setting_t window_history [$];
    longint   window_lowered_time;
    bit       degree_open;
    bit       window_open;

    // counters as the block should show them
    int       err_id;
    int       err_inactive;
    int       err_active;
    int       err_oversize;
    int unsigned arrivals;

    // settled probe
    int       probe_must [$];
    int       probe_tie [$];
    int       probe_tie_slots;
    int       probe_window;
    int       probe_last_rank;
    int       probe_seen [4096];
    bit       probe_due_flag [4096];
    string    failures [$];

    function new();
      degree = 1;
      window = 'h2000;
      degree_history.push_back('{0, NEVER, 1});
      window_history.push_back('{0, NEVER, 'h2000});
      window_lowered_time = -1;
      forget_all(0);
    endfunction

    // Core reset

    function void forget_all(longint now);
      foreach (remaining[id]) begin
        if (remaining[id] != 0) begin
          history[id].push_back('{now, 0, total[id], life[id]});
          life_ends.push_back(now);
        end
        remaining[id] = 0;
        total[id] = 0;
        granted[id] = 0;
        active_position[id] = -1;
        last_touch[id] = now;
      end
      foreach (length_count[value])
        length_count[value] = 0;
      foreach (block_count[block])
        block_count[block] = 0;
      active_ids.delete();
      active_count = 0;
      order_log.delete();
      order_log.push_back('{now, 65536});
      grant_times.delete();
      grants_seen = 0;
      err_id = 0;
      err_inactive = 0;
      err_active = 0;
      err_oversize = 0;
      arrivals = 0;
      core_reset_time = now;
    endfunction

    // Active set bookkeeping

    function void count_length(int value, int step);
      length_count[value] += step;
      block_count[value >> 8] += step;
      active_count += step;
    endfunction

    function int smallest_nth(int n);
      int seen;
      seen = 0;
      if (active_count < n)
        return 65536;
      for (int block = 0; block < 256; block++) begin
        if (seen + block_count[block] >= n) begin
          for (int value = block * 256; value < block * 256 + 256; value++) begin
            seen += length_count[value];
            if (seen >= n)
              return value;
          end
        end
        seen += block_count[block];
      end
      return 65536;
    endfunction

    function void set_remaining(int id, int value, longint now);
      if (remaining[id] != 0)
        count_length(remaining[id], -1);
      if (value != 0)
        count_length(value, 1);
      if (remaining[id] == 0 && value != 0) begin
        active_position[id] = active_ids.size();
        active_ids.push_back(id);
      end
      if (remaining[id] != 0 && value == 0) begin
        int moved;
        int place;
        life_ends.push_back(now);
        place = active_position[id];
        moved = active_ids[active_ids.size() - 1];
        active_ids[place] = moved;
        active_position[moved] = place;
        void'(active_ids.pop_back());
        active_position[id] = -1;
      end
      remaining[id] = value;
      history[id].push_back('{now, value, total[id], life[id]});
    endfunction

    // Arrival rules, applied at the transfer

    function void arrive(logic [47:0] word, longint now);
      int id;
      int size;
      int length;
      bit first;
      id = int'(word[11:0]);
      size = int'(word[27:12]);
      length = int'(word[43:28]);
      first = word[44];
      arrivals++;

      if (id >= ID_COUNT) begin
        if (err_id < 'hffff)
          err_id++;
        return;
      end
      last_touch[id] = now;

      if (first) begin
        if (remaining[id] != 0) begin
          if (err_active < 'hffff)
            err_active++;
        end else if (size > length) begin
          if (err_oversize < 'hffff)
            err_oversize++;
        end else if (size < length) begin
          life[id]++;
          total[id] = length;
          ever_active[id] = 1;
          life_start[id] = now;
          granted[id] = 0;
          set_remaining(id, length - size, now);
        end
      end else begin
        if (remaining[id] == 0) begin
          if (err_inactive < 'hffff)
            err_inactive++;
        end else if (size > remaining[id]) begin
          if (err_oversize < 'hffff)
            err_oversize++;
          set_remaining(id, 0, now);
        end else if (size != 0) begin
          set_remaining(id, remaining[id] - size, now);
        end
      end

      if (order_log[order_log.size() - 1].length_33rd != smallest_nth(LIST_SIZE + 1))
        order_log.push_back('{now, smallest_nth(LIST_SIZE + 1)});
    endfunction

    // Register file

    // A new value counts from its write; the old one stays possible until
    // the response and the delay to the engine have passed.
    function void push_degree(int value, longint start);
      if (degree_history[degree_history.size() - 1].value == value)
        return;
      degree_history.push_back('{start, NEVER, value});
      degree_open = 1;
    endfunction

    function void push_window(int value, longint start);
      if (window_history[window_history.size() - 1].value == value)
        return;
      window_history.push_back('{start, NEVER, value});
      window_open = 1;
    endfunction

    function void register_write(int address, int data, int strobe, longint accepted);
      if (address == 'h04 && strobe[0]) begin
        int field;
        field = data & 'hf;
        if (field == 0)
          field = 1;
        if (field > 8)
          field = 8;
        degree = field;
        push_degree(degree, accepted);
      end
      if (address == 'h08) begin
        int value;
        value = window;
        if (strobe[0])
          value = (value & 'hff00) | (data & 'hff);
        if (strobe[1])
          value = (value & 'h00ff) | (data & 'hff00);
        if (value < window)
          window_lowered_time = accepted;
        window = value;
        push_window(window, accepted);
      end
    endfunction

    function void register_settled(longint response);
      if (degree_open && degree_history.size() > 1)
        degree_history[degree_history.size() - 2].time_end = response + CONFIG_DELAY;
      if (window_open && window_history.size() > 1)
        window_history[window_history.size() - 2].time_end = response + CONFIG_DELAY;
      degree_open = 0;
      window_open = 0;
    endfunction

    function void register_reset(longint asserted, longint released);
      if (window > 'h2000)
        window_lowered_time = asserted;
      degree = 1;
      window = 'h2000;
      push_degree(degree, asserted);
      push_window(window, asserted);
      register_settled(released + CONFIG_DELAY);
    endfunction

    function int unsigned register_value(int address, bit ready, int listed);
      case (address)
        'h00: return 32'h4753_4801;
        'h04: return degree;
        'h08: return window;
        'h0c: return (listed << 8) | int'(ready);
        'h10: return err_id;
        'h14: return err_inactive;
        'h18: return err_active;
        'h1c: return err_oversize;
        'h20: return arrivals;
        'h24: return grants_seen;
        default: return 0;
      endcase
    endfunction

    function int largest_degree(longint from_time, longint to_time);
      int largest;
      largest = 0;
      foreach (degree_history[i])
        if (degree_history[i].time_start <= to_time && degree_history[i].time_end >= from_time)
          if (degree_history[i].value > largest)
            largest = degree_history[i].value;
      return largest;
    endfunction

    function bit window_fits(int offset, int rest, int whole, longint from_time, longint to_time);
      foreach (window_history[i])
        if (window_history[i].time_start <= to_time && window_history[i].time_end >= from_time) begin
          int expected;
          expected = whole - rest + window_history[i].value;
          if (expected > whole)
            expected = whole;
          if (expected == offset)
            return 1;
        end
      return 0;
    endfunction

    function string window_list(longint from_time, longint to_time);
      string text;
      text = "";
      foreach (window_history[i])
        if (window_history[i].time_start <= to_time && window_history[i].time_end >= from_time)
          text = {text, $sformatf(" %0d", window_history[i].value)};
      return text;
    endfunction

    // Remaining length of a message at a past time (0 when inactive)
    function int remaining_at(int id, longint when);
      int value;
      value = 0;
      for (int i = 0; i < history[id].size(); i++) begin
        if (history[id][i].time_start > when)
          break;
        value = history[id][i].remaining;
      end
      return value;
    endfunction

    function int length_33rd_at(longint when);
      int value;
      value = 65536;
      foreach (order_log[i]) begin
        if (order_log[i].time_of > when)
          break;
        value = order_log[i].length_33rd;
      end
      return value;
    endfunction

    // Whether 32 other messages were ever no longer than this one, so that
    // it could have been pushed out of a full list
    function bit could_leave(int id, longint from_time, longint to_time);
      longint moments [$];
      moments.push_back(from_time);
      foreach (order_log[i])
        if (order_log[i].time_of > from_time && order_log[i].time_of <= to_time)
          moments.push_back(order_log[i].time_of);
      for (int i = 0; i < history[id].size(); i++)
        if (history[id][i].time_start > from_time && history[id][i].time_start <= to_time)
          moments.push_back(history[id][i].time_start);
      foreach (moments[i]) begin
        int value;
        value = remaining_at(id, moments[i]);
        if (value != 0 && length_33rd_at(moments[i]) <= value)
          return 1;
      end
      return 0;
    endfunction

    function grant_t unpack_grant(logic [47:0] word);
      grant_t grant;
      grant.id = int'(word[11:0]);
      grant.offset = int'(word[27:12]);
      grant.remaining = int'(word[43:28]);
      grant.rank = int'(word[46:44]);
      grant.last = word[47];
      return grant;
    endfunction

    function string grant_text(grant_t grant);
      return $sformatf("id %0d offset %0d remaining %0d rank %0d last %0d",
                       grant.id, grant.offset, grant.remaining, grant.rank, grant.last);
    endfunction

    // Port time at which the oldest of the candidate lives began
    function longint life_began(int id, int candidates [$]);
      longint began;
      began = NEVER;
      foreach (candidates[c]) begin
        int life_number;
        life_number = history[id][candidates[c]].life;
        for (int i = 0; i < history[id].size(); i++)
          if (history[id][i].life == life_number) begin
            if (history[id][i].time_start < began)
              began = history[id][i].time_start;
            break;
          end
      end
      return began;
    endfunction

    // Messages of other slices, active in one life since before the given
    // time and already shorter than the descriptor's remaining length then
    function int count_smaller_before(grant_t grant, longint began);
      int count;
      count = 0;
      if (began == NEVER)
        return 0;
      foreach (active_ids[i]) begin
        int other;
        other = active_ids[i];
        if (other % 4 != grant.id % 4 && remaining[other] < grant.remaining && life_start[other] < began
            && remaining_at(other, began) < grant.remaining)
          count++;
      end
      return count;
    endfunction

    // Descriptor check at its transfer; returns "" when it fits
    function string check_grant(logic [47:0] word, longint now, bit counted);
      grant_t grant;
      longint made_after;
      longint state_after;
      int matched;
      int ahead;
      int earlier;
      int behind_limit;
      int allowed_degree;
      string problem;
      int candidates [$];

      grant = unpack_grant(word);
      problem = "";

      made_after = now - GRANT_PATH;
      if (grant_times.size() >= GRANT_DEPTH) begin
        if (grant_times[grant_times.size() - GRANT_DEPTH] < made_after)
          made_after = grant_times[grant_times.size() - GRANT_DEPTH];
      end else begin
        made_after = core_reset_time;
      end
      if (made_after < core_reset_time)
        made_after = core_reset_time;
      state_after = made_after - ENGINE_LAG;
      grant_times.push_back(now);
      if (counted)
        grants_seen++;

      if (grant.id >= ID_COUNT)
        return $sformatf("descriptor for invalid ID: %s", grant_text(grant));
      if (!ever_active[grant.id])
        return $sformatf("descriptor for an ID never made active: %s", grant_text(grant));
      if (grant.offset == 0)
        return $sformatf("descriptor with offset 0: %s", grant_text(grant));
      if (grant.remaining == 0)
        return $sformatf("descriptor with remaining 0: %s", grant_text(grant));

      allowed_degree = largest_degree(made_after, now);
      if (grant.rank >= allowed_degree)
        return $sformatf("rank %0d not below degree %0d: %s", grant.rank, allowed_degree, grant_text(grant));

      // a remaining length of this life, held within the recent past
      matched = -1;
      for (int i = history[grant.id].size() - 1; i >= 0; i--) begin
        longint valid_from;
        longint valid_to;
        valid_from = history[grant.id][i].time_start;
        valid_to = (i + 1 < history[grant.id].size()) ? history[grant.id][i + 1].time_start : NEVER;
        if (valid_to < state_after)
          break;
        if (valid_from < core_reset_time && now > core_reset_time)
          break;
        if (history[grant.id][i].remaining == grant.remaining && valid_from <= now) begin
          if (window_fits(grant.offset, grant.remaining, history[grant.id][i].total, made_after, now)
              && grant.last == (grant.offset == history[grant.id][i].total)) begin
            candidates.push_back(i);
            continue;
          end
          if (problem == "")
            problem = $sformatf("offset or last flag wrong for total %0d, windows%s: %s",
                                history[grant.id][i].total, window_list(made_after, now), grant_text(grant));
        end
      end
      // The engine trails the port, so a descriptor can belong to an older
      // life with the same state. Take the oldest life that it fits.
      if (candidates.size() > 0)
        matched = candidates[0];
      for (int c = candidates.size() - 1; c >= 0; c--) begin
        int i;
        i = candidates[c];
        if (granted[grant.id] && grant_life[grant.id] == history[grant.id][i].life
            && grant.offset <= grant_offset[grant.id]
            && !could_leave(grant.id, grant_made_after[grant.id] - ENGINE_LAG, now))
          continue;
        matched = i;
        break;
      end
      if (matched < 0) begin
        if (problem != "")
          return problem;
        return $sformatf("remaining %0d is not one that the message had lately (now %0d, active %0d): %s",
                         grant.remaining, remaining[grant.id], remaining[grant.id] != 0, grant_text(grant));
      end

      // offsets rise within one stay in the list
      if (granted[grant.id] && grant_life[grant.id] == history[grant.id][matched].life
          && grant.offset <= grant_offset[grant.id]) begin
        if (!could_leave(grant.id, grant_made_after[grant.id] - ENGINE_LAG, now))
          return $sformatf("offset %0d after %0d at cycle %0d, and the message cannot have left the list: %s",
                           grant.offset, grant_offset[grant.id], grant_time[grant.id], grant_text(grant));
      end

      // at most every message no longer than it, or lately completed, ahead
      behind_limit = count_below(grant.remaining + 1);
      if (remaining[grant.id] != 0 && remaining[grant.id] <= grant.remaining)
        behind_limit--;
      for (int i = life_ends.size() - 1; i >= 0 && life_ends[i] >= state_after; i--)
        behind_limit++;
      if (grant.rank > behind_limit)
        return $sformatf("rank %0d with only %0d messages that can be ahead of it: %s",
                         grant.rank, behind_limit, grant_text(grant));

      // messages surely listed ahead of it
      ahead = 0;
      foreach (active_ids[i]) begin
        int other;
        other = active_ids[i];
        if (other != grant.id && remaining[other] < grant.remaining
            && last_touch[other] < state_after - CLIMB_MARGIN)
          ahead++;
      end
      if (ahead > grant.rank)
        return $sformatf("granted at rank %0d while %0d smaller messages had been waiting since before cycle %0d: %s",
                         grant.rank, ahead, state_after - CLIMB_MARGIN, grant_text(grant));

      // A message enters the list only when it is no larger than every
      // message in the other slices, so one in another slice that was
      // already smaller when this life began stands ahead of it. Its own
      // slice is left out, since a root may hide a smaller key that climbs.
      earlier = count_smaller_before(grant, life_began(grant.id, candidates));
      if (earlier > grant.rank)
        return $sformatf("granted at rank %0d while %0d messages in other slices were smaller before its first packet: %s",
                         grant.rank, earlier, grant_text(grant));

      granted[grant.id] = 1;
      grant_life[grant.id] = history[grant.id][matched].life;
      grant_offset[grant.id] = grant.offset;
      grant_remaining[grant.id] = grant.remaining;
      grant_rank[grant.id] = grant.rank;
      grant_made_after[grant.id] = made_after;
      grant_time[grant.id] = now;
      return "";
    endfunction

    // Settled order

    function int current_offset(int id, int window_value);
      int offset;
      offset = total[id] - remaining[id] + window_value;
      if (offset > total[id])
        offset = total[id];
      return offset;
    endfunction

    function void sorted_active(ref int ids [$]);
      ids = active_ids;
      ids.sort() with (remaining[item] * 4096 + item);
    endfunction

    function int count_below(int value);
      int count;
      count = 0;
      for (int block = 0; block < (value >> 8); block++)
        count += block_count[block];
      for (int length = (value >> 8) * 256; length < value; length++)
        count += length_count[length];
      return count;
    endfunction

    // Messages sure to hold the first places, and the tie group at the edge
    function void first_places(int places, ref int must [$], ref int tie [$], ref int tie_slots);
      int ids [$];
      int edge_length;
      sorted_active(ids);
      must.delete();
      tie.delete();
      tie_slots = 0;
      if (ids.size() == 0)
        return;
      if (places > ids.size())
        places = ids.size();
      edge_length = remaining[ids[places - 1]];
      foreach (ids[i]) begin
        if (remaining[ids[i]] < edge_length)
          must.push_back(ids[i]);
        else if (remaining[ids[i]] == edge_length)
          tie.push_back(ids[i]);
      end
      tie_slots = places - must.size();
    endfunction

    function void fail(string text);
      failures.push_back(text);
    endfunction

    // No lost grant: each message in the first places with an offset has
    // been sent its current offset
    function void check_settled(int listed);
      int must [$];
      int tie [$];
      int tie_slots;
      int tie_good;
      int expected_listed;

      expected_listed = (active_count < LIST_SIZE) ? active_count : LIST_SIZE;
      if (listed != expected_listed)
        fail($sformatf("settled: STATUS lists %0d messages, expected %0d", listed, expected_listed));

      first_places(degree, must, tie, tie_slots);
      foreach (must[i])
        void'(check_sent(must[i], 1));
      tie_good = 0;
      foreach (tie[i])
        if (check_sent(tie[i], 0))
          tie_good++;
      if (tie_good < tie_slots)
        fail($sformatf("settled: only %0d of %0d equal messages at the edge of the first %0d places hold their grant",
                       tie_good, tie_slots, degree));
    endfunction

    // A lowered window leaves the last offset sent above the current one
    function bit check_sent(int id, bit report);
      int offset;
      bit same_life;
      bit good;
      offset = current_offset(id, window);
      if (offset == 0)
        return 1;
      same_life = granted[id] && grant_life[id] == life[id];
      good = same_life && (grant_offset[id] == offset
                           || (grant_offset[id] > offset && window_lowered_time >= life_start[id]));
      if (!good && report) begin
        if (!same_life)
          fail($sformatf("settled: id %0d (remaining %0d, total %0d) holds a first place and never had a descriptor",
                         id, remaining[id], total[id]));
        else
          fail($sformatf("settled: id %0d (remaining %0d, total %0d) holds a first place; last offset sent %0d, current %0d",
                         id, remaining[id], total[id], grant_offset[id], offset));
      end
      return good;
    endfunction

    // Probe: the window rises by a few bytes, so every message in the first
    // places below its total becomes due exactly once
    function void probe_expect(int new_window);
      first_places(degree, probe_must, probe_tie, probe_tie_slots);
      probe_window = new_window;
      probe_last_rank = -1;
      foreach (probe_seen[id]) begin
        probe_seen[id] = 0;
        probe_due_flag[id] = 0;
      end
      foreach (probe_must[i])
        probe_due_flag[probe_must[i]] = probe_due(probe_must[i]);
      foreach (probe_tie[i])
        probe_due_flag[probe_tie[i]] = probe_due(probe_tie[i]);
    endfunction

    function bit probe_due(int id);
      int offset;
      offset = current_offset(id, probe_window);
      return offset > grant_offset[id] || !granted[id] || grant_life[id] != life[id];
    endfunction

    function void probe_grant(logic [47:0] word);
      grant_t grant;
      bit in_must;
      bit in_tie;
      int low_rank;
      int high_rank;
      grant = unpack_grant(word);
      in_must = 0;
      in_tie = 0;
      foreach (probe_must[i])
        if (probe_must[i] == grant.id)
          in_must = 1;
      foreach (probe_tie[i])
        if (probe_tie[i] == grant.id)
          in_tie = 1;
      probe_seen[grant.id]++;
      if (grant.rank <= probe_last_rank)
        fail($sformatf("probe: rank %0d sent after rank %0d, while both were due: %s",
                       grant.rank, probe_last_rank, grant_text(grant)));
      probe_last_rank = grant.rank;
      if (!in_must && !in_tie) begin
        fail($sformatf("probe: descriptor for a message outside the first %0d places: %s (remaining now %0d)",
                       degree, grant_text(grant), remaining[grant.id]));
        return;
      end
      if (probe_seen[grant.id] > 1)
        fail($sformatf("probe: second descriptor: %s", grant_text(grant)));
      if (grant.remaining != remaining[grant.id] || grant.offset != current_offset(grant.id, probe_window)
          || grant.last != (grant.offset == total[grant.id]))
        fail($sformatf("probe: %s, expected remaining %0d offset %0d total %0d",
                       grant_text(grant), remaining[grant.id], current_offset(grant.id, probe_window),
                       total[grant.id]));
      low_rank = count_below(remaining[grant.id]);
      high_rank = count_below(remaining[grant.id] + 1) - 1;
      if (grant.rank < low_rank || grant.rank > high_rank)
        fail($sformatf("probe: %s, expected rank %0d to %0d", grant_text(grant), low_rank, high_rank));
    endfunction

    function void probe_finish();
      int tie_seen;
      int tie_due;
      foreach (probe_must[i])
        if (probe_due_flag[probe_must[i]] && probe_seen[probe_must[i]] == 0)
          fail($sformatf("probe: no descriptor for id %0d (remaining %0d, total %0d, rank %0d, offset due %0d)",
                         probe_must[i], remaining[probe_must[i]], total[probe_must[i]],
                         count_below(remaining[probe_must[i]]),
                         current_offset(probe_must[i], probe_window)));
      tie_seen = 0;
      tie_due = 0;
      foreach (probe_tie[i]) begin
        if (probe_seen[probe_tie[i]] != 0)
          tie_seen++;
        if (probe_due_flag[probe_tie[i]])
          tie_due++;
      end
      if (tie_seen > probe_tie_slots)
        fail($sformatf("probe: %0d descriptors among equal messages for %0d places", tie_seen, probe_tie_slots));
      if (tie_due == probe_tie.size() && tie_seen != probe_tie_slots)
        fail($sformatf("probe: %0d descriptors among equal messages, expected %0d", tie_seen, probe_tie_slots));
    endfunction

  endclass

endpackage
