-- ----------------------------------------------------------------------------
-- buffer.m : elastic buffer write, crossing and release per cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

-- The table and the timestamps keep their real sizes. Every position is held
-- relative to the timestamp t = S - L that the release compares in the
-- current core cycle, so the absolute counts never enter the state.
const
  ENTRIES       : 64;
  TS_MODULUS    : 256;
  AVAIL_LIMIT   : 58;
  LOCK_MIN      : 4;
  LOCK_MAX      : 53;
  DRIFT         : 2;
  SLIP_DRIFT    : 6;
  CROSS_MIN     : 2;
  CROSS_MAX     : 3;
  MONITOR_LIMIT : 5;

  -- A switch at false restores the rule in force before the matching
  -- counterexample of the README.
  LOSS_GATES_RELEASE : true;
  EDGE_MARGIN        : 0;

  LOW  : -TS_MODULUS - ENTRIES;
  HIGH : ENTRIES + SLIP_DRIFT + 8;

-- ============================================================================
-- Types and state
-- ============================================================================

type
  Offset : LOW..HIGH;
  Writes : 0..2;
  Mode   : enum { NORMAL, SLIPPING, STOPPED };

var
  ahead     : Offset;
  seen      : Offset;
  previous1 : Writes;
  previous2 : Writes;
  phase     : -SLIP_DRIFT..SLIP_DRIFT;
  mode      : Mode;
  occ0      : Offset;
  stall     : 0..4;
  loss      : boolean;
  rx_open   : boolean;
  slip_flag : boolean;
  delivered : 0..2;

-- ahead     last written timestamp minus t, at the start of the cycle
-- seen      synchronized write timestamp (wts) minus t, in this cycle
-- previous1 entries written in the previous core cycle
-- phase     writes minus core cycles since lock (PHY phase movement)
-- delivered saturating count of entries released since lock

-- ============================================================================
-- Lock instant
-- ============================================================================

-- W is taken in the first core cycle in which wts shows the marker's entry,
-- so at that cycle wts - (S - L) equals L - W.
ruleset upper : boolean; crossing : CROSS_MIN..CROSS_MAX;
        before1 : Writes; before2 : Writes do
startstate "lock at a window edge"
  if upper then
    seen := LOCK_MAX + EDGE_MARGIN;
  else
    seen := LOCK_MIN - EDGE_MARGIN;
  endif;
  if crossing = 2 then
    ahead := seen + before1;
  else
    ahead := seen + before1 + before2;
  endif;
  previous1 := before1;
  previous2 := before2;
  phase := 0;
  mode := NORMAL;
  occ0 := seen;
  stall := 0;
  loss := false;
  rx_open := true;
  slip_flag := false;
  delivered := 0;
end;
end;

-- ============================================================================
-- One core cycle
-- ============================================================================

-- The PHY phase moves slowly, so within any three core cycles it moves by
-- at most one entry.
function PhaseStepAllowed(w : Writes) : boolean;
var excess : -3..3;
begin
  excess := (w - 1) + (previous1 - 1) + (previous2 - 1);
  if excess > 1 | excess < -1 then
    return false;
  endif;
  if (w - 1) + (previous1 - 1) > 1 | (w - 1) + (previous1 - 1) < -1 then
    return false;
  endif;
  return true;
end;

ruleset written : Writes; crossing : CROSS_MIN..CROSS_MAX do
rule "core cycle"
  (mode = STOPPED -> written = 0) &
  (mode != STOPPED -> PhaseStepAllowed(written)) &
  (mode = NORMAL -> phase + written - 1 <= DRIFT & phase + written - 1 >= -DRIFT) &
  (mode = SLIPPING -> phase + written - 1 <= SLIP_DRIFT & phase + written - 1 >= -SLIP_DRIFT) &
  ahead - 1 - previous1 - 1 >= LOW
==>
var
  before_read : Offset;
  after_read  : Offset;
  available   : boolean;
  stored      : -TS_MODULUS - 2*ENTRIES..2*ENTRIES;
  next_seen   : LOW-4..HIGH;
  lap         : 0..8;
begin

  -- release compare on registers, read at the closing edge
  available := (seen + 2*TS_MODULUS) % TS_MODULUS <= AVAIL_LIMIT &
               (!LOSS_GATES_RELEASE | !loss);
  before_read := ahead;
  after_read := ahead + written;

  if rx_open & available then
    if (before_read < 0 & after_read >= 0) |
       (before_read < ENTRIES & after_read >= ENTRIES) then
      error "entry written in the cycle of its read";
    endif;

    -- timestamp held at address t mod 64
    if after_read >= ENTRIES then
      stored := ENTRIES * (after_read / ENTRIES);
    elsif after_read >= 0 then
      stored := 0;
    else
      lap := (ENTRIES - 1 - after_read) / ENTRIES;
      stored := -ENTRIES * lap;
    endif;

    if stored % TS_MODULUS = 0 & stored != 0 then
      error "an old entry is released as valid";
    endif;
    if stored = 0 then
      if delivered < 2 then
        delivered := delivered + 1;
      endif;
    elsif mode = NORMAL then
      error "a slip with the link inside its window";
    endif;
  elsif rx_open then
    if mode = NORMAL then
      error "a slip with the link inside its window";
    endif;
  elsif !loss then
    error "release closed without a loss of lock";
  endif;

  -- occupancy monitor
  if seen - occ0 > MONITOR_LIMIT | occ0 - seen > MONITOR_LIMIT then
    if mode = NORMAL then
      error "occupancy monitor flags a legal drift";
    endif;
    slip_flag := true;
  endif;

  -- next cycle: t moves on by one, wts shows writes up to CROSS cycles back
  if crossing = 2 then
    next_seen := ahead - 1;
  else
    next_seen := ahead - 1 - previous1;
  endif;
  if next_seen < seen - 1 then
    next_seen := seen - 1;
  endif;

  if next_seen = seen - 1 then
    if stall < 4 then
      stall := stall + 1;
    endif;
  else
    stall := 0;
  endif;
  if stall = 4 then
    loss := true;
  endif;

  seen := next_seen;
  ahead := ahead + written - 1;
  if mode != STOPPED then
    phase := phase + written - 1;
  endif;
  previous2 := previous1;
  previous1 := written;
end;
end;

-- ============================================================================
-- Events
-- ============================================================================

rule "phase slips beyond the window"
  mode = NORMAL
==>
  mode := SLIPPING;
end;

rule "PHY clock stops"
  mode != STOPPED
==>
  mode := STOPPED;
end;

-- The controller closes release some time after it sees lock_loss.
rule "controller closes release"
  loss & rx_open
==>
  rx_open := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "entries flow while the link is inside its window"
  mode = NORMAL -> !loss;
