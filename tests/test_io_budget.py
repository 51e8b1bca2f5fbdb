"""Interface timing budgets on the committed figures and on broken copies of them."""

import io
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import docutils.core
import docutils.nodes as nodes
import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / 'build' / 'iobudget'
SCRIPT = ROOT / 'scripts' / 'io_budget.py'
TERMS = ROOT / 'constraints' / 'io_budget.json'
DOC = ROOT / 'doc' / 'io_timing.rst'
TRELLIS = Path('/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json')
CASES = sorted((ROOT / 'tests' / 'cases' / 'iobudget').glob('*.json'))

# Margins of the design as built that the document reports as negative
KNOWN_MISSES = set()
SDRAM_CHECKS = 9


def budget(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                          capture_output=True, text=True, timeout=120)


def negatives(result):
    return set(re.findall(r'^io_budget: negative margin [-+.\d]+ ns: (.+)$', result.stderr, re.M))


def sdram_margins(report):
    """SDRAM margins of the summary of a text report, all of them positive."""
    summary = report.split('\nSummary\n', 1)
    if len(summary) != 2:
        raise AssertionError('no summary in the report')
    margins = {name: float(value) for value, name in
               re.findall(r'^\s+([-+][\d.]+) ns  SDRAM: (.+)$', summary[1], re.M)}
    if len(margins) != SDRAM_CHECKS:
        raise AssertionError(f'{len(margins)} SDRAM margins in the summary, {SDRAM_CHECKS} expected')
    negative = {name: value for name, value in margins.items() if value < 0}
    if negative:
        raise AssertionError(f'negative SDRAM margins {negative}')
    return margins


# committed figures

def test_terms_agree_with_trellis():
    assert TRELLIS.exists(), f'{TRELLIS} is missing, so the figures cannot be compared'
    result = budget('--trellis', TRELLIS)
    assert 'terms agree with' in result.stdout, result.stderr
    assert result.returncode in (0, 1), result.stderr


def test_design_meets_every_budget():
    result = budget()
    assert result.returncode == 0, result.stderr
    assert 'every margin is positive' in result.stdout


def test_design_misses_only_the_known_margins():
    result = budget()
    assert result.returncode == (1 if KNOWN_MISSES else 0), result.stderr
    assert negatives(result) == KNOWN_MISSES


def test_proposal_clears_the_sdram():
    result = budget('--proposal')
    assert result.returncode == (1 if KNOWN_MISSES else 0), result.stderr
    assert negatives(result) == {m for m in KNOWN_MISSES if m.startswith('RGMII')}


def test_phy_requirements_are_listed():
    report = budget().stdout
    listed = report.split('\nRequirements on parts not yet chosen', 1)
    assert len(listed) == 2, report[-2000:]
    names = set(re.findall(r'^  (\w+): ', listed[1], re.M))
    assert names == {'rgmii_rxc_jitter', 'rgmii_rxc_continuity', 'rgmii_duty_drift'}


def test_design_takes_the_eye_search():
    report = budget().stdout
    assert re.search(r'^  eth_rx_capture = calibrated$', report, re.M), report[:2000]


# The two fixed-phase clockings miss at the duty cycles where RXC's falling
# edge is farthest from the PLL's, and with the RXC jitter also in setup at 55 %.
FIXED_MISSES = {
    'fixed': {f'RGMII: receive hold, {duty} % RXC duty' for duty in (45, 50, 55)}
    | {'RGMII: receive setup, 55 % RXC duty'},
    'tree': {'RGMII: receive hold, 45 % RXC duty', 'RGMII: receive setup, 55 % RXC duty'},
}


@pytest.mark.parametrize('capture', sorted(FIXED_MISSES))
def test_fixed_phase_clockings_miss(capture):
    result = budget('--set', f'eth_rx_capture={capture}')
    assert result.returncode == 1, result.stderr
    assert negatives(result) == FIXED_MISSES[capture]


def test_sdram_margins_as_built_are_positive():
    result = budget()
    margins = sdram_margins(result.stdout)
    assert min(margins.values()) > 0.3, margins


def test_sdram_margin_check_catches_the_old_capture():
    result = budget('--set', 'read_capture=3', '--set', 'mem_ext_phase_deg=270')
    assert result.returncode == 1
    with pytest.raises(AssertionError, match='read data setup'):
        sdram_margins(result.stdout)
    with pytest.raises(AssertionError, match='no summary'):
        sdram_margins(result.stdout.replace('\nSummary\n', '\n'))


def test_design_lies_inside_the_passing_phases():
    report = budget().stdout
    phase = float(re.search(r'^  mem_ext_phase_deg = ([\d.]+)$', report, re.M)[1])
    capture = float(re.search(r'^  read_capture = ([\d.]+)$', report, re.M)[1])
    assert capture == 4.5
    result = budget('--sweep')
    assert result.returncode == 0, result.stderr
    line = re.search(r'^capture 4\.5: best (\d+) degrees, .*, (\d+) to (\d+) degrees pass$', result.stdout, re.M)
    assert line, result.stdout
    assert int(line[2]) < phase < int(line[3])
    assert int(line[1]) == round(phase)


# document

def test_doc_tables_are_current():
    result = budget('--doc', DOC)
    assert result.returncode == 0, result.stderr
    assert '8 generated tables' in result.stdout


def test_stale_doc_fails():
    BUILD.mkdir(parents=True, exist_ok=True)
    stale = BUILD / 'io_timing_stale.rst'
    text = DOC.read_text()
    assert '     - +1.71\n' in text
    stale.write_text(text.replace('     - +1.71\n', '     - -1.71\n', 1))
    result = budget('--doc', stale)
    assert result.returncode == 1
    assert 'table sdram-margins' in result.stderr


def parse_problems(text, source):
    stream = io.StringIO()
    tree = docutils.core.publish_doctree(
        text, source_path=str(source),
        settings_overrides=dict(report_level=2, halt_level=5, warning_stream=stream))
    problems = [m.astext() for m in tree.findall(nodes.system_message) if m['level'] >= 2]
    return problems or ([stream.getvalue().strip()] if stream.getvalue().strip() else [])


def test_doc_parses_cleanly():
    assert parse_problems(DOC.read_text(), DOC) == []


def test_parse_catches_a_broken_table():
    text = DOC.read_text()
    broken = text.replace('   * - Term\n     - Value\n     - Source\n', '   * - Term\n     - Value\n', 1)
    assert broken != text
    assert parse_problems(broken, DOC)


# broken copies

def broken_copy(case, folder):
    """Terms, RTL and LPF of the checkout with the changes of the case applied."""
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / 'rtl', folder / 'rtl')
    (folder / 'constraints').mkdir(parents=True)
    shutil.copy(ROOT / 'constraints' / 'itof.lpf', folder / 'constraints' / 'itof.lpf')

    data = json.loads(TERMS.read_text())
    for name, fields in case.get('terms', {}).items():
        data['terms'].setdefault(name, {}).update(fields)
    for name, fields in case.get('remove', {}).items():
        for key in fields:
            del data['terms'][name][key]
    for name in case.get('delete', []):
        del data['terms'][name]
    (folder / 'constraints' / 'io_budget.json').write_text(json.dumps(data, indent=2))

    for change in case.get('files', []):
        path = folder / change['path']
        text = path.read_text()
        old = change.get('replace', change.get('replace_all'))
        count = text.count(old)
        assert count == 1 or 'replace_all' in change and count > 0, \
            f'{change["path"]} holds {count} copies of {old!r}, so the case no longer applies'
        path.write_text(text.replace(old, change['with']))
    return folder


@pytest.mark.parametrize('path', CASES, ids=[p.stem for p in CASES])
def test_broken_case_fails(path):
    case = json.loads(path.read_text())
    folder = broken_copy(case, BUILD / 'cases' / path.stem)
    args = [a.replace('{trellis}', str(TRELLIS)) for a in case.get('args', [])]
    result = budget('--terms', folder / 'constraints' / 'io_budget.json', '--rtl', folder / 'rtl',
                    '--lpf', folder / 'constraints' / 'itof.lpf', *args)
    assert result.returncode == case['code'], result.stdout[-2000:] + result.stderr
    assert re.search(case['expect'], result.stderr), result.stderr
    if 'absent' in case:
        assert not re.search(case['absent'], result.stderr), result.stderr


def test_case_count():
    assert len(CASES) >= 15, 'broken figure sets are missing'


# routed figures of the RGMII receive clock

ROUTES = ROOT / 'scripts' / 'rgmii_routes.py'


def routed_arcs(text):
    """(from, to, min, max) of every arc line of rgmii_routes.py."""
    return [(m[1], m[2], float(m[3]), float(m[4])) for m in
            re.finditer(r'^seed \d+: \S+: (\S+) -> (\S+): ([\d.]+) to ([\d.]+) ns', text, re.M)]


BUILT_ARCS = {'eth_rx_reference': 'EHXPLL_UR.CLKI', 'eth_rx_feedback': 'EHXPLL_UR.CLKFB'}
TAP_ARCS = {'eth_rx_reference': 'EHXPLL_UR.CLKI', 'eth_rx_tap_feedback': 'EHXPLL_UR.CLKFB',
            'eth_rx_tap_cells': '.CLK'}


def routed_terms_agree(arcs, terms, wanted=BUILT_ARCS):
    """Problems between the routed PLL 4 arcs and the terms of the budget."""
    problems = []
    for name, sink in wanted.items():
        found = [(low, high) for _, to, low, high in arcs if to.endswith(sink)]
        term = terms[name]
        if not found:
            problems.append(f'{name}: no routed arc into {sink}')
        elif any(abs(low - term['min']) > 0.0005 or abs(high - term['max']) > 0.0005 for low, high in found):
            problems.append(f'{name}: routed {found}, the budget takes {term["min"]} to {term["max"]}')
    return problems


def test_routed_terms_match_the_routed_design():
    result = subprocess.run([sys.executable, str(ROUTES), '--out', str(BUILD / 'routes'), '--seed', '1'],
                            capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    arcs = routed_arcs(result.stdout)
    assert arcs, result.stdout
    assert routed_terms_agree(arcs, json.loads(TERMS.read_text())['terms']) == []


def test_routed_tap_terms_match_the_routed_design():
    result = subprocess.run([sys.executable, str(ROUTES), '--out', str(BUILD / 'routes_tap'), '--seed', '1',
                             '--feedback-tap'], capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    arcs = [arc for arc in routed_arcs(result.stdout) if 'IOLOGIC' in arc[1] or 'EHXPLL' in arc[1]]
    assert arcs, result.stdout
    assert routed_terms_agree(arcs, json.loads(TERMS.read_text())['terms'], TAP_ARCS) == []


def test_routed_terms_check_rejects_a_changed_figure():
    terms = json.loads(TERMS.read_text())['terms']
    arcs = [('X126/Y11/PIOA', 'X125/Y4/EHXPLL_UR.CLKI', 0.25, 0.25),
            ('X125/Y4/EHXPLL_UR', 'X125/Y4/EHXPLL_UR.CLKFB', 0.586, 0.796)]
    assert routed_terms_agree(arcs, terms)
    assert routed_terms_agree(arcs[:1], terms)
    cells = [('X67/Y0/TDCC0', 'X126/Y11/IOLOGICC.CLK', 0.1, 0.1), ('X67/Y0/TDCC0', 'X126/Y14/IOLOGICA.CLK', 0.1, 0.3)]
    assert routed_terms_agree(arcs[:1] + cells, terms, {'eth_rx_tap_cells': '.CLK'})
